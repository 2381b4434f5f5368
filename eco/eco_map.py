#!/usr/bin/env python3
# ============================================================================
# eco_map.py : revision C cones in spare-cell functions
# ============================================================================

import argparse
import random
import re
import sys
from collections import defaultdict

# Each net's value is a vector of simulated bits in segments. Every input
# and register output is uniform in the first segment and weighted towards 0
# or 1 in the others, at its own weight, so that wide AND and OR terms and
# comparisons also take both values.
SEGMENTS = 8
SEGMENT_BITS = 256
BITS = SEGMENTS * SEGMENT_BITS
MASK = (1 << BITS) - 1
OUTPUTS = {}
SEQUENTIAL = ("dfrb", "sdfr", "sdfb", "dllr", "dlhq", "dlhr", "lgcp")


# ---- Liberty --------------------------------------------------------------------

def read_liberty(paths):
    functions = {}
    outputs = defaultdict(set)
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n  \}', text, re.S):
            name, body = cell.groups()
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r'direction\s*:\s*"?output', pin_body):
                    outputs[name].add(pin_name)
                    function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                    if function:
                        functions[(name, pin_name)] = compile_function(function.group(1))
        # A macro's output buses, whatever the layout of its file
        for macro in re.findall(r'\bcell\s*\(\s*"?(RM_\w+)"?\s*\)', text):
            for bus in re.findall(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output', text):
                outputs[macro].add(bus)
    return functions, outputs


def compile_function(function):
    text = function.strip()
    if text in ("0", "1"):
        constant = MASK if text == "1" else 0
        return lambda values: constant
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
    code = compile(expression.strip(), text, "eval")
    return lambda values: eval(code, {}, values) & MASK


def is_output(kind, pin):
    return pin.split("[")[0] in OUTPUTS.get(kind, ())


def is_sequential(kind):
    return kind.startswith("RM_") or any(tag in kind for tag in SEQUENTIAL)


# ---- netlist ---------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.inputs, self.outputs, widths = set(), set(), {}
        for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            bits = [""]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"[{bit}]" for bit in range(low, high + 1)]
            for name in names.split(","):
                widths[name.strip()] = bits
                for bit in bits:
                    (self.inputs if direction == "input" else self.outputs).add(name.strip() + bit)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
            kind, name, body = match.groups()
            pins = []
            for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [part.strip() for part in net.strip("{} ").split(",")]
                    pins += [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]
                elif net:
                    pins.append((pin, net))
            self.cells[name] = [kind, dict(pins)]
            for pin, net in pins:
                if is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.assigns = {}
        for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(.+?)\s*;', text, re.M):
            if source.startswith("{"):
                sources = [part.strip() for part in source.strip("{} ").split(",")]
                targets = [target + bit for bit in reversed(widths.get(target, [""]))]
                self.assigns.update(zip(targets, sources))
            else:
                self.assigns[target] = source

    def registers(self):
        return {name for name, (kind, _) in self.cells.items() if is_sequential(kind) and not kind.startswith("RM_")}

    def source(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        return net


# ---- simulation ------------------------------------------------------------------

def random_vector(key):
    generator = random.Random(repr(key))
    segment_mask = (1 << SEGMENT_BITS) - 1
    value = 0
    for segment in range(SEGMENTS):
        word = generator.getrandbits(SEGMENT_BITS)
        if segment:
            for _ in range(generator.choice((1, 2, 4)) - 1):
                word &= generator.getrandbits(SEGMENT_BITS)
            if generator.random() < 0.5:
                word ^= segment_mask
        value |= word << (segment * SEGMENT_BITS)
    return value


class Simulator:
    """Values of nets on shared random variables: ports, and each sequential
    cell's outputs under its key (registers by name, merged ones by alias)."""

    def __init__(self, netlist, functions, outputs, aliases):
        self.netlist = netlist
        self.functions = functions
        self.outputs = outputs
        self.aliases = aliases
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            if current not in self.netlist.driver:
                constant = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}
                self.values[current] = constant.get(current, random_vector(("port", current)))
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            kind, pins = self.netlist.cells[cell]
            if is_sequential(kind):
                self.values[current] = random_vector(("state", self.aliases.get(cell, cell).lstrip("\\"), pin))
                stack.pop()
                continue
            missing = [net for p, net in pins.items()
                       if not is_output(kind, p) and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((kind, pin))
            if function is None:
                raise SystemExit(f"eco_map: no function for {kind}/{pin}")
            inputs = {p: self.values[net] for p, net in pins.items() if not is_output(kind, p)}
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]


def register_support(netlist, net):
    """Sequential cells reached backwards through logic from a net."""
    found, seen, stack = set(), set(), [net]
    while stack:
        current = netlist.source(stack.pop())
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        cell, _ = netlist.driver[current]
        kind, pins = netlist.cells[cell]
        if is_sequential(kind):
            found.add(cell)
            continue
        stack.extend(pins[p] for p in pins if not is_output(kind, p))
    return found


# ---- names -------------------------------------------------------------------------

def odb_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl(word):
    return "{" + word + "}"


# ---- revision field ------------------------------------------------------------------

def field_bits(netlist, pattern):
    """Revision bit index to (driving tie, its pin, bit net, tie cells of the bit)."""
    bits = defaultdict(dict)
    for name, (kind, pins) in netlist.cells.items():
        match = re.search(pattern, name)
        if not match or not kind.startswith("sg13g2_tie"):
            continue
        bits[int(match.group(1))][kind] = (name, pins)
    result = {}
    for bit, ties in bits.items():
        driving = [(kind, name, pins) for kind, (name, pins) in ties.items()
                   if any(netlist.loads.get(net) or net in netlist.assigns.values() for net in pins.values())]
        if len(ties) != 2 or len(driving) != 1:
            raise SystemExit(f"eco_map: revision bit {bit} has {len(ties)} tie cells, {len(driving)} driving")
        kind, name, pins = driving[0]
        (pin, net), = pins.items()
        result[bit] = (kind, name, pin, net, {k: n for k, (n, _) in ties.items()})
    return result


# ---- main ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--field", default=r"rev\w*\.g_bit\[(\d+)\]")
    parser.add_argument("--scan-ports", default=r"^scan_out\[")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    global OUTPUTS
    functions, OUTPUTS = read_liberty(arguments.liberty)
    # Scan insertion follows synthesis, so the chain outputs are left out.
    scan_ports = re.compile(arguments.scan_ports)
    release = Netlist(arguments.release, OUTPUTS)
    patched = Netlist(arguments.patched, OUTPUTS)
    tie_pins = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}

    # ---- revision field
    field_edits = []
    release_bits = field_bits(release, arguments.field)
    patched_bits = field_bits(patched, arguments.field)
    if sorted(release_bits) != sorted(patched_bits):
        raise SystemExit(f"eco_map: revision bits {sorted(release_bits)} against {sorted(patched_bits)}")
    for bit in sorted(release_bits):
        kind, name, pin, net, ties = release_bits[bit]
        wanted = patched_bits[bit][0]
        if wanted == kind:
            continue
        other = ties[wanted]
        field_edits.append((bit, net, name, pin, other, tie_pins[wanted]))
        release.cells[name][1].pop(pin)
        release.cells[other][1][tie_pins[wanted]] = net
        release.driver[net] = (other, tie_pins[wanted])
        print(f"revision bit {bit}: {odb_name(net)} from {kind} to {wanted}")

    # ---- registers by name, then merged twins by next state
    release_registers = release.registers()
    patched_registers = patched.registers()
    aliases = {}
    new_registers = sorted(patched_registers - release_registers)
    for _ in range(3):
        release_sim = Simulator(release, functions, OUTPUTS, aliases)
        patched_sim = Simulator(patched, functions, OUTPUTS, aliases)
        next_state = defaultdict(list)
        # A release register can stand in only where its own next state stays.
        for register in sorted(release_registers):
            d_net = release.cells[register][1].get("D")
            if not d_net:
                continue
            value = release_sim.value(d_net)
            if register in patched_registers and patched_sim.value(patched.cells[register][1]["D"]) != value:
                continue
            next_state[value].append(register)
        merged = {}
        for register in new_registers:
            twins = next_state.get(patched_sim.value(patched.cells[register][1]["D"]), [])
            if twins:
                merged[register] = twins[0]
        if all(aliases.get(r) == t for r, t in merged.items()) and len(merged) == len(aliases):
            break
        aliases = dict(merged)
    for register, twin in aliases.items():
        print(f"register {odb_name(register)} merges with {odb_name(twin)} of the release")
    new_registers = [r for r in new_registers if r not in aliases]

    # ---- index of release nets by value
    # Equal simulated values do not prove equal functions: a term that is
    # rarely 1 can hide, as the decoder's uncorrectable error did behind a
    # link's events. A net stands for a patched one only where it also reads
    # the same registers, release names for patched ones.
    index = defaultdict(list)
    for net in sorted(set(release.driver) | release.inputs, key=lambda n: (n not in release.driver, n)):
        index[release_sim.value(net)].append(net)
    flop_value = {r: patched_sim.value(patched.cells[r][1]["Q"]) for r in new_registers}
    support_cache = {}

    def release_support(net):
        if net not in support_cache:
            support_cache[net] = frozenset(register_support(release, net))
        return support_cache[net]

    def as_release(registers):
        return frozenset(aliases.get(r, r) for r in registers)

    # ---- realization in spare functions: existing net, inverter, or a 2-input
    # OR or AND of an existing net and a register output
    gates = []

    def gate(function, inputs):
        gates.append((f"g{len(gates)}", function, inputs))
        return ("gate", gates[-1][0])

    def realize(value, support):
        wanted = as_release(support)
        for net in index.get(value, []):
            if release_support(net) == wanted:
                return ("net", net)
        for net in index.get(value ^ MASK, []):
            if release_support(net) == wanted:
                return gate("inv", [("net", net)])
        for register in support:
            if register in flop_value:
                held, reference = flop_value[register], ("flop", register)
            else:
                q_net = release.cells[aliases.get(register, register)][1].get("Q")
                if q_net is None:
                    continue
                held, reference = release_sim.value(q_net), ("net", q_net)
            for other_value, others in index.items():
                if other_value == value or other_value == held:
                    continue
                if other_value | held != value and other_value & held != value:
                    continue
                matching = [net for net in others if release_support(net) | as_release([register]) == wanted]
                if not matching:
                    continue
                function = "nor2" if other_value | held == value else "nand2"
                return gate("inv", [gate(function, [("net", matching[0]), reference])])
        raise SystemExit(f"eco_map: a next state over {[odb_name(r) for r in support]} has no form in spare functions")

    flops = []
    for register in new_registers:
        kind, pins = patched.cells[register]
        support = sorted(register_support(patched, pins["D"]))
        flops.append([register, realize(patched_sim.value(pins["D"]), support), None])

    connections = []
    for register in sorted(patched_registers & release_registers):
        d_release = release.cells[register][1].get("D")
        d_patched = patched.cells[register][1].get("D")
        if d_release is None or release_sim.value(d_release) == patched_sim.value(d_patched):
            continue
        support = sorted(register_support(patched, d_patched))
        connections.append((register, "D", realize(patched_sim.value(d_patched), support)))

    port_twins = {}

    # An output port that differs is driven by a buffer chain in both netlists,
    # and the release's first buffer takes the patched driver.
    for port in sorted(patched.outputs):
        if scan_ports.search(port) or release_sim.value(port) == patched_sim.value(port):
            continue
        net = patched.source(port)
        while net in patched.driver and patched.cells[patched.driver[net][0]][0].startswith("sg13g2_buf"):
            net = patched.source(patched.cells[patched.driver[net][0]][1]["A"])
        first = None
        load_net = release.source(port)
        while load_net in release.driver and release.cells[release.driver[load_net][0]][0].startswith("sg13g2_buf"):
            first = release.driver[load_net][0]
            load_net = release.source(release.cells[first][1]["A"])
        if first is None:
            raise SystemExit(f"eco_map: output {port} has no buffer in the release")
        cell, _ = patched.driver[net]
        if cell in flop_value:
            reference = ("flop", cell)
            if load_net in release.driver:
                port_twins.setdefault(cell, []).append(release.driver[load_net][0])
        else:
            reference = realize(patched_sim.value(net), sorted(register_support(patched, net)))
        connections.append((first, "A", reference))

    # The twin gives a new flip-flop its reset net: the register that it feeds,
    # else the register that drove its output port in the release.
    for flop in flops:
        register = flop[0]
        pins = patched.cells[register][1]
        fed = sorted(r for r in patched_registers & release_registers
                     if register in register_support(patched, patched.cells[r][1].get("D", "")))
        candidates = fed + port_twins.get(register, [])
        candidates = [r for r in candidates if patched.cells.get(r, [None, {}])[1].get("RESET_B") in (None, pins["RESET_B"])]
        if not candidates:
            raise SystemExit(f"eco_map: no release register to give {register} its reset")
        flop[2] = candidates[0]

    # ---- the edited release simulated again
    edited = Netlist.__new__(Netlist)
    edited.__dict__ = {k: v for k, v in release.__dict__.items()}
    edited.cells = {name: [kind, dict(pins)] for name, (kind, pins) in release.cells.items()}
    edited.driver = dict(release.driver)
    reference_net = {}
    for name, function, inputs in gates:
        reference_net[("gate", name)] = f"eco2_{name}"
    for register, _, _ in flops:
        reference_net[("flop", register)] = f"eco2_q_{register.lstrip(chr(92))}"

    def net_of(reference):
        return reference[1] if reference[0] == "net" else reference_net[reference]

    gate_master = {"inv": ("sg13g2_inv_1", ["A"], "Y"), "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
                   "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y")}
    for name, function, inputs in gates:
        kind, input_pins, output = gate_master[function]
        pins = {pin: net_of(ref) for pin, ref in zip(input_pins, inputs)}
        pins[output] = net_of(("gate", name))
        edited.cells[name] = [kind, pins]
        edited.driver[pins[output]] = (name, output)
    for register, d_ref, _ in flops:
        q_net = net_of(("flop", register))
        edited.cells[register] = ["sg13g2_sdfrbpq_1", {"D": net_of(d_ref), "Q": q_net}]
        edited.driver[q_net] = (register, "Q")
    for cell, pin, reference in connections:
        edited.cells[cell][1][pin] = net_of(reference)
    edited_sim = Simulator(edited, functions, OUTPUTS, aliases)
    patched_sim = Simulator(patched, functions, OUTPUTS, aliases)
    # Every register and output is compared by value; each edited one also by
    # the registers that it reads, since a value alone can hide a rare term.
    edited_points = {register for register, _, _ in flops} | {cell for cell, pin, _ in connections if pin == "D"}
    mismatches = 0
    for register in sorted(patched_registers):
        target = aliases.get(register, register)
        d_patched = patched.cells[register][1].get("D")
        d_edited = edited.cells.get(target, [None, {}])[1].get("D")
        if not d_patched:
            continue
        if d_edited is None or edited_sim.value(d_edited) != patched_sim.value(d_patched):
            print(f"MISMATCH {odb_name(register)}/D")
            mismatches += 1
        elif target in edited_points and frozenset(register_support(edited, d_edited)) != \
                as_release(register_support(patched, d_patched)):
            print(f"MISMATCH {odb_name(register)}/D reads other registers")
            mismatches += 1
    for port in sorted(patched.outputs):
        if scan_ports.search(port):
            continue
        if edited_sim.value(port) != patched_sim.value(port):
            print(f"MISMATCH {port}")
            mismatches += 1
        elif release_sim.value(port) != patched_sim.value(port) and frozenset(register_support(edited, port)) != \
                as_release(register_support(patched, port)):
            print(f"MISMATCH {port} reads other registers")
            mismatches += 1

    # ---- patch for the stage
    def tcl_reference(reference):
        kind, name = reference
        return f"{{{kind} {tcl(odb_name(name) if kind != 'gate' else name)}}}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# revision C in spare functions, written by eco/eco_map.py\n")
        handle.write("set eco_field {}\n")
        for bit, net, old, old_pin, new, new_pin in field_edits:
            handle.write(f"lappend eco_field [list {bit} {tcl(odb_name(net))} {tcl(odb_name(old))} {old_pin} "
                         f"{tcl(odb_name(new))} {new_pin}]\n")
        handle.write("set eco_flops {}\n")
        for register, d_ref, twin in flops:
            handle.write(f"lappend eco_flops [list {tcl(odb_name(register))} {tcl_reference(d_ref)} "
                         f"{tcl(odb_name(twin))}]\n")
        handle.write("set eco_gates {}\n")
        for name, function, inputs in gates:
            handle.write(f"lappend eco_gates [list {name} {function} [list "
                         + " ".join(tcl_reference(ref) for ref in inputs) + "]]\n")
        handle.write("set eco_connections {}\n")
        for cell, pin, reference in connections:
            handle.write(f"lappend eco_connections [list {tcl(odb_name(cell))} {pin} {tcl_reference(reference)}]\n")

    print(f"registers compared {len(patched_registers)}, new {len(flops)}, merged {len(aliases)}, "
          f"next states changed {len(connections)}, gates {len(gates)}, revision bits {len(field_edits)}")
    if mismatches:
        raise SystemExit(f"eco_map: {mismatches} registers or outputs still differ from the patched synthesis")


if __name__ == "__main__":
    sys.exit(main())
