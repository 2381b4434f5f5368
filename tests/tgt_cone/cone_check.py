#!/usr/bin/env python3
# ============================================================================
# cone_check.py : target ports loaded only from edge-timed registers
# ============================================================================
"""Fails when a register that drives a target port, or that feeds such a
register within one cycle, has an asynchronous reset or set. Such a register
changes between clock edges when its reset pin falls, and the target, which is
not in that reset, can then sample a port that is partly loaded."""

import json
import os
import sys

TARGET_OUTPUTS = ("_haddr", "_htrans", "_hwrite", "_hsize", "_hburst", "_hprot", "_hwdata")
ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}
SYNC_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch"}
# pins of a register that load it on a clock edge
LOAD_PINS = {"D", "EN", "SRST"}


def main(path):
    module = json.load(open(path))["modules"]["lsi"]
    drivers = {}
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"CONE FAIL cell {name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, pin)

    def registers_behind(bits):
        """Registers reached backwards from bits through combinational cells."""
        found, seen, stack = set(), set(), [b for b in bits if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in drivers:
                continue
            name, _ = drivers[bit]
            cell = cells[name]
            kind = cell["type"]
            if kind in ASYNC_TYPES or kind in SYNC_TYPES:
                found.add(name)
            elif kind.startswith("$"):
                for pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        stack.extend(b for b in pin_bits if isinstance(b, int))
            else:
                sys.exit(f"CONE FAIL kit cell or macro {name} ({kind}) in the cone")
        return found

    port_bits = []
    ports = [p for p in module["ports"] if p.startswith("tgt") and p.endswith(TARGET_OUTPUTS)]
    if len(ports) != 3 * len(TARGET_OUTPUTS):
        sys.exit(f"CONE FAIL found {len(ports)} target output ports, expected {3 * len(TARGET_OUTPUTS)}")
    for port in ports:
        port_bits.extend(module["ports"][port]["bits"])

    first = registers_behind(port_bits)
    second = set()
    for name in first:
        cell = cells[name]
        for pin in LOAD_PINS & set(cell["connections"]):
            second |= registers_behind(cell["connections"][pin])

    if not first:
        sys.exit("CONE FAIL no register drives the target ports")
    misses = sorted(n for n in first | second if cells[n]["type"] in ASYNC_TYPES)
    if os.environ.get("CONE_LIST"):
        for name in sorted(first | second):
            print(f"  {'port' if name in first else 'behind'} {name} ({cells[name]['type']})")
    for name in misses:
        print(f"  asynchronous reset: {name} ({cells[name]['type']})")
    verdict = "FAIL" if misses else "PASS"
    print(f"CONE {verdict} {len(first)} port registers, {len(second - first)} registers one cycle behind, "
          f"{len(misses)} with an asynchronous reset")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
