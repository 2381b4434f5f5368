#!/usr/bin/env python3
# ============================================================================
# port_wrapper.py : bus ports around a netlist with split ports
# ============================================================================

import re
import sys
from collections import OrderedDict


def main():
    netlist, top, wrapper_name = sys.argv[1:4]
    with open(netlist) as handle:
        text = handle.read()

    body = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?^endmodule", text, re.S | re.M)
    if body is None:
        sys.exit(f"no module {top} in {netlist}")

    # split port bits
    ports = OrderedDict()
    declaration = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)
    for direction, vector, name in declaration.findall(body.group(0)):
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
        elif vector:
            base, index = name, None
            high, low = map(int, re.findall(r"\d+", vector))
            ports[base] = [direction, list(range(low, high + 1)), True]
            continue
        else:
            base, index = name, None
        entry = ports.setdefault(base, [direction, [], False])
        if index is not None:
            entry[1].append(index)

    if not ports:
        sys.exit(f"no ports found in {top}")

    lines = [f"module {wrapper_name} ("]
    declarations = []
    for base, (direction, bits, _) in ports.items():
        width = f"[{max(bits)}:0] " if bits else ""
        declarations.append(f"  {direction} wire {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {top} netlist (")
    connections = []
    for base, (direction, bits, whole) in ports.items():
        if not bits or whole:
            connections.append(f"    .{base}({base})")
        else:
            connections.extend(f"    .\\{base}[{bit}] ({base}[{bit}])" for bit in sorted(bits))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
