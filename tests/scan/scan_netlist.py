#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py : trace scan chains and delay flip-flop outputs
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = "sg13g2_sdfrbpq_1"
LOCKUP = "sg13g2_dllrq_1"
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
STORAGE = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(text):
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells.append((master, plain(name), pins))
    assigns = [(plain(target), plain(source)) for target, source in ASSIGN.findall(text)]
    return cells, assigns


# ============================================================================
# Chain tracing
# ============================================================================

def trace(cells, assigns, chains):
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in ("A", "D", "SCD"):
                loads[net].append((index, pin))
    forward = defaultdict(list)
    for target, source in assigns:
        forward[source].append(target)

    # Scan sinks that a net reaches through buffers, inverters and assigns, as
    # (kind, cell index or port, inverted).
    def sinks(start):
        found = []
        queue = [(start, False, 0)]
        seen = set()
        while queue:
            net, inverted, depth = queue.pop()
            if net in seen or depth > 8:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for target in forward[net]:
                queue.append((target, inverted, depth + 1))
            for index, pin in loads[net]:
                master = cells[index][0]
                if master == SCAN_FLOP and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif master == LOCKUP and pin == "D":
                    found.append(("latch", index, inverted))
                elif BUFFERS.match(master) and pin == "A":
                    queue.append((cells[index][2].get("X"), inverted, depth + 1))
                elif INVERTERS.match(master) and pin == "A":
                    queue.append((cells[index][2].get("Y"), not inverted, depth + 1))
        return found

    results = []
    stitched = set()
    errors = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        inverted = False
        length = 0
        latches = 0
        while True:
            found = sinks(net)
            if len(found) != 1:
                errors.append(f"chain {chain}: {len(found)} scan loads after {length} flip-flops on net {net}")
                break
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {target}")
                break
            master, name, pins = cells[target]
            if target in stitched:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            stitched.add(target)
            if kind == "flop":
                length += 1
            else:
                latches += 1
            net = pins.get("Q")
        results.append((length, latches, inverted))

    flops = [index for index, cell in enumerate(cells) if STORAGE.match(cell[0]) and cell[0] != LOCKUP]
    missing = [cells[index][1] for index in flops if index not in stitched]
    for name in missing[:10]:
        errors.append(f"flip-flop {name} is on no chain")
    if len(missing) > 10:
        errors.append(f"... {len(missing)} flip-flops on no chain")
    return results, len(flops), errors


# ============================================================================
# Output delay
# ============================================================================

# Every flip-flop and latch output is moved to a new net that drives the old
# one after a short delay. Zero-delay clock buffers otherwise let a register
# see its neighbour's new value on the same edge.
def delay_outputs(text, delay):
    added = []

    def rewrite(match):
        master = match.group(1)
        if not STORAGE.match(master):
            return match.group(0)
        body = match.group(0)

        def move(connection):
            net = f"\\{plain(connection.group(1))} "
            delayed = f"\\{plain(connection.group(1))}__q_delayed "
            added.append((net, delayed))
            return f".Q({delayed})"

        return re.sub(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)", move, body, count=1)

    text = INSTANCE.sub(rewrite, text)
    wires = "".join(f" wire {delayed};\n" for _, delayed in added)
    assigns = "".join(f" assign #{delay} {net}= {delayed};\n" for net, delayed in added)
    header = text.index(");", text.index("module ")) + 3
    closing = text.rfind("endmodule")
    text = text[:header] + wires + text[header:closing] + assigns + text[closing:]
    return "`timescale 1ns/1ps\n" + text, len(added)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--header", required=True)
    parser.add_argument("--delayed", required=True)
    parser.add_argument("--delay", default="0.1")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells, assigns = parse(text)
    chains, flop_count, errors = trace(cells, assigns, args.chains)
    for error in errors:
        print(f"SCAN FAIL {error}")
    if errors:
        sys.exit(1)

    total = sum(length for length, _, _ in chains)
    for chain, (length, latches, inverted) in enumerate(chains):
        print(f"chain {chain}: {length} flip-flops, {latches} lockup latches{', inverted' if inverted else ''}")
    print(f"{total} of {flop_count} flip-flops on {args.chains} chains")

    lines = ["// chain lengths traced from the netlist",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {chain}: return {length};" for chain, (length, _, _) in enumerate(chains)]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_inverted(input int chain);",
              "  case (chain)"]
    lines += [f"    {chain}: return 1'b{int(inverted)};" for chain, (_, _, inverted) in enumerate(chains)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction",
              f"localparam int FLOPS = {flop_count};"]
    with open(args.header, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    delayed, count = delay_outputs(text, args.delay)
    with open(args.delayed, "w") as handle:
        handle.write(delayed)
    print(f"{count} register outputs delayed by {args.delay} ns")


if __name__ == "__main__":
    main()
