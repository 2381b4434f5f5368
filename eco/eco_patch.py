#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of ctl_regs from the patched synthesis
# ============================================================================
"""Writes the netlist edits of revision B as a Tcl file of odb commands.

The release's netlist and the patched RTL's synthesis are simulated together
on biased random vectors, with every flip-flop output and input port as a
shared variable. The hclk-side net that carries the old LAG check into the
response logic is found as the one net that every path from ctl_hwdata to the
control-port outputs passes through, and it is replaced by the new refusal
flip-flop. Each control-port register whose next state still differs gets the
fan-in cone of its synthesized twin, cut wherever a net of the release
computes the same function. Cells left without a load are swept. The result
is simulated again, and any register or output that still differs fails the
run. The proof is left to sign-off's equivalence check.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

VECTORS = 4096
MASK = (1 << VECTORS) - 1
SCOPE = "u_ctl_regs."


# ---- Liberty: output pins and their functions -----------------------------------

def read_liberty(path):
    text = open(path).read()
    functions = {}
    outputs = defaultdict(set)
    for cell in re.finditer(r'\n  cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n  \}', text, re.S):
        name, body = cell.groups()
        for pin in re.finditer(r'\n    pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
            pin_name, pin_body = pin.groups()
            if re.search(r'direction\s*:\s*"?output', pin_body):
                outputs[name].add(pin_name)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if function:
                    functions[(name, pin_name)] = function.group(1)
    return functions, outputs


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
    return expression


# ---- Verilog netlist ------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        widths = {}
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
            pins = [(pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)]
            pins = [(pin, net) for pin, net in pins if net]
            self.cells[name] = (kind, pins)
            for pin, net in pins:
                if pin in outputs.get(kind, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.assigns = {}
        for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(.+?)\s*;', text, re.M):
            if source.startswith("{"):
                sources = [part.strip() for part in source.strip("{} ").split(",")]
                targets = [target + bit for bit in reversed(widths.get(target, [""]))]
                if len(sources) != len(targets):
                    raise SystemExit(f"eco_patch: cannot read assign {target}")
                self.assigns.update(zip(targets, sources))
            else:
                self.assigns[target] = source

    def is_register(self, name):
        return is_register_kind(self.cells[name][0])

    def pin_net(self, name, pin):
        return dict(self.cells[name][1]).get(pin)

    def scope_registers(self):
        return sorted(n for n, (kind, _) in self.cells.items()
                      if n.lstrip("\\").startswith(SCOPE) and self.is_register(n))


def is_register_kind(kind):
    return kind.startswith("RM_") or any(tag in kind for tag in ("dfrb", "dllr", "dlhq", "dlhr", "lgcp"))


# ---- simulation ----------------------------------------------------------------

class Simulator:
    def __init__(self, netlist, functions, variables):
        self.netlist = netlist
        self.functions = functions
        self.variables = variables
        self.values = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random_vector(key)
        return self.variables[key]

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
                if current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    self.values[current] = MASK
                else:
                    self.values[current] = self.variable(("port", current))
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            kind, pins = self.netlist.cells[cell]
            if self.netlist.is_register(cell):
                self.values[current] = self.variable(("reg", register_key(cell), pin))
                stack.pop()
                continue
            missing = [net for p, net in pins
                       if p not in OUTPUT_PINS[kind] and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: self.values[net] for p, net in pins if p not in OUTPUT_PINS[kind]}
            function = self.functions.get((kind, pin))
            if function is None:
                raise SystemExit(f"eco_patch: no function for {kind}/{pin}")
            elif function.strip() in ("0", "1"):
                self.values[current] = MASK if function.strip() == "1" else 0
            else:
                self.values[current] = eval(python_expression(function), {}, environment) & MASK
            stack.pop()
        return self.values[net]


def register_key(name):
    return name.lstrip("\\")


def random_vector(key):
    generator = random.Random(repr(key))
    name = key[1] if key[0] == "port" else ""
    if name.startswith("ctl_haddr[") or name.startswith("ctl_hsize[") or name.startswith("ctl_hwdata["):
        return PORT_VECTORS[name]
    return generator.getrandbits(VECTORS)


def port_vectors():
    generator = random.Random(7)
    addresses = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x020, 0x024, 0x030,
                 0x040, 0x044, 0x048, 0x050, 0x054, 0x058, 0x060, 0x064, 0x068, 0x070,
                 0x074, 0x078, 0x100, 0x104, 0x108, 0x10C, 0x110, 0x114]
    columns = defaultdict(int)
    for vector in range(VECTORS):
        address = generator.choice(addresses) if generator.random() < 0.8 else generator.getrandbits(12)
        size = 2 if generator.random() < 0.7 else generator.getrandbits(3)
        choice = generator.random()
        if choice < 0.4:
            data = generator.randint(0, 300)
        elif choice < 0.6:
            data = generator.randint(0, 255) | (1 << generator.randint(8, 31))
        else:
            data = generator.getrandbits(32)
        for bit in range(12):
            columns[f"ctl_haddr[{bit}]"] |= ((address >> bit) & 1) << vector
        for bit in range(3):
            columns[f"ctl_hsize[{bit}]"] |= ((size >> bit) & 1) << vector
        for bit in range(32):
            columns[f"ctl_hwdata[{bit}]"] |= ((data >> bit) & 1) << vector
    return columns


# ---- graph queries -------------------------------------------------------------

def combinational_fanout(netlist, nets):
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for cell, _ in netlist.loads.get(net, ()):
            if netlist.is_register(cell):
                continue
            kind, pins = netlist.cells[cell]
            for pin, out in pins:
                if pin in OUTPUT_PINS[kind] and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


def combinational_fanin(netlist, nets, blocked=()):
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in blocked or net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if netlist.is_register(cell):
            continue
        kind, pins = netlist.cells[cell]
        for pin, source in pins:
            if pin not in OUTPUT_PINS[kind] and source not in seen:
                seen.add(source)
                stack.append(source)
    return seen


def check_dominator(netlist, sources, sinks):
    """The net nearest the sinks through which every source-to-sink path runs."""
    forward = combinational_fanout(netlist, sources)
    backward = combinational_fanin(netlist, sinks)
    candidates = sorted((forward & backward) - set(sources) - set(sinks))
    dominators = []
    for net in candidates:
        reached = combinational_fanin(netlist, sinks, blocked={net})
        if not reached & set(sources):
            dominators.append(net)
    if not dominators:
        raise SystemExit("eco_patch: no single net carries the LAG check to the outputs")
    # the first, nearest the sources, lies in the fan-in of every other one
    for net in dominators:
        if all(other in combinational_fanout(netlist, [net]) for other in dominators):
            return net
    raise SystemExit("eco_patch: the LAG check's nets have no first one")


# ---- odb names -------------------------------------------------------------------

def odb_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(name):
    return "{" + name + "}"


# ---- the patch -----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    global OUTPUT_PINS, PORT_VECTORS
    functions, OUTPUT_PINS = read_liberty(arguments.liberty)
    PORT_VECTORS = port_vectors()
    release = Netlist(arguments.release, OUTPUT_PINS)
    patched = Netlist(arguments.patched, OUTPUT_PINS)
    variables = {}

    control_inputs = sorted(p for p in release.inputs if p.startswith("ctl_h"))
    control_outputs = sorted(p for p in release.outputs if p.startswith("ctl_"))
    data_inputs = [p for p in control_inputs if p.startswith("ctl_hwdata")]

    # ---- release: replace the old check by the refusal register
    refusal = [n for n in patched.scope_registers() if n not in release.cells]
    refusal_name = "\\" + SCOPE + "refuse_q"
    if refusal_name not in refusal:
        raise SystemExit(f"eco_patch: {refusal_name} not among the new registers {refusal}")
    region = combinational_fanin(
        release,
        [release.pin_net(n, "D") for n in release.scope_registers() if release.pin_net(n, "D")]
        + control_outputs)
    check_net = check_dominator(release, data_inputs, control_outputs)
    while len(release.loads[check_net]) == 1:
        cell, _ = release.loads[check_net][0]
        kind, pins = release.cells[cell]
        if not kind.startswith("sg13g2_buf"):
            break
        check_net = dict(pins)["X"]
    check_loads = [(cell, pin) for cell, pin in release.loads[check_net]
                   if cell in combinational_fanin_cells(release, control_outputs)]

    edits = Edits(release, patched)
    for register in refusal:
        edits.new_register(register)
    refusal_q = edits.register_q[register_key(refusal_name)]
    for cell, pin in check_loads:
        edits.connect(cell, pin, refusal_q)
    print(f"check net {check_net} replaced by {refusal_q} at {len(check_loads)} pins")

    # ---- compare next states and copy what differs
    differing = edits.differing(functions, variables)
    edits.build_index(region)
    for register, pin in differing:
        edits.copy_cone(register, pin)
    edits.sweep()

    remaining = edits.differing(functions, variables)
    for register, pin in remaining:
        print(f"MISMATCH {register}/{pin}")
    print(f"registers compared {len(release.scope_registers())} in the control port, "
          f"{len(edits.reached_registers())} beyond it")
    edits.write(arguments.tcl, check_net)
    print(f"registers repatched {len(differing)}, cells added {len(edits.new_cells)}, "
          f"cells removed {len(edits.removed)}, registers added {len(refusal)}")
    if remaining:
        raise SystemExit("eco_patch: the patched netlist still differs from the synthesis")


def combinational_fanin_cells(netlist, sinks):
    cells = set()
    for net in combinational_fanin(netlist, sinks):
        if net in netlist.driver:
            cells.add(netlist.driver[net][0])
    return cells


class Edits:
    def __init__(self, release, patched):
        self.release = release
        self.patched = patched
        self.new_cells = {}
        self.new_nets = []
        self.connections = []
        self.removed = []
        self.register_q = {}
        self.counter = 0
        self.initially_unloaded = set()
        for cell, (kind, pins) in release.cells.items():
            outputs = [net for pin, net in pins if pin in OUTPUT_PINS[kind]]
            if outputs and not any(release.loads.get(net) or net in release.outputs for net in outputs):
                self.initially_unloaded.add(cell)

    # ---- working netlist: the release with the edits applied
    def net(self):
        self.counter += 1
        name = f"eco1_net_{self.counter}"
        self.new_nets.append(name)
        return name

    def add_cell(self, kind, pins, name=None):
        self.counter += 1
        name = name or f"eco1_cell_{self.counter}"
        self.new_cells[name] = kind
        self.release.cells[name] = (kind, list(pins))
        for pin, net in pins:
            if pin in OUTPUT_PINS[kind]:
                self.release.driver[net] = (name, pin)
            else:
                self.release.loads[net].append((name, pin))
        return name

    def connect(self, cell, pin, net):
        kind, pins = self.release.cells[cell]
        old = dict(pins).get(pin)
        if old is not None:
            self.release.loads[old] = [(c, p) for c, p in self.release.loads[old] if (c, p) != (cell, pin)]
        pins = [(p, n) for p, n in pins if p != pin] + [(pin, net)]
        self.release.cells[cell] = (kind, pins)
        self.release.loads[net].append((cell, pin))
        self.connections.append((cell, pin, net))

    def new_register(self, register):
        kind, pins = self.patched.cells[register]
        q_net = dict(pins)["Q"]
        self.register_q[register_key(register)] = q_net
        self.add_cell("sg13g2_sdfrbpq_1", [("Q", q_net)], name=register)

    # ---- simulation of both netlists on shared variables
    def differing(self, functions, variables):
        release_sim = Simulator(self.release, functions, variables)
        patched_sim = Simulator(self.patched, functions, variables)
        result = []
        for register in self.patched.scope_registers() + self.reached_registers():
            for pin in ("D",):
                patched_net = self.patched.pin_net(register, pin)
                release_net = self.release.pin_net(register, pin) if register in self.release.cells else None
                if release_net is None or release_sim.value(release_net) != patched_sim.value(patched_net):
                    result.append((register, pin))
        for port in sorted(self.patched.outputs):
            if port.startswith("ctl_") and release_sim.value(port) != patched_sim.value(port):
                result.append((port, None))
        self.release_sim = release_sim
        self.patched_sim = patched_sim
        return result

    def build_index(self, region):
        """Release nets by function; a driven net comes before the port it buffers."""
        self.index = defaultdict(list)
        self.realized = {}
        for net in sorted(region, key=lambda n: (n not in self.release.driver, n)):
            if net in self.release.driver or net in self.release.inputs:
                self.index[self.release_sim.value(net)].append(net)

    def reached_registers(self):
        """Registers outside the control port that an edited gate reaches."""
        outputs = []
        for cell, _, _ in self.connections:
            if cell in self.release.cells:
                kind, pins = self.release.cells[cell]
                outputs += [net for pin, net in pins if pin in OUTPUT_PINS[kind]]
        reached = set()
        for net in combinational_fanout(self.release, outputs):
            for cell, pin in self.release.loads.get(net, ()):
                if pin == "D" and self.release.is_register(cell) and cell in self.patched.cells:
                    reached.add(cell)
        return sorted(reached - set(self.patched.scope_registers()))

    def copy_cone(self, register, pin):
        if pin is None:
            raise SystemExit(f"eco_patch: output {register} differs; the patch reaches no output directly")
        target = self.realize(self.patched.pin_net(register, pin))
        self.connect(register, pin, target)

    def realize(self, net):
        if net not in self.realized:
            self.realized[net] = self.realize_new(net)
        return self.realized[net]

    def realize_new(self, net):
        value = self.patched_sim.value(net)
        if net in self.patched.driver:
            cell, pin = self.patched.driver[net]
            if self.patched.is_register(cell):
                key = register_key(cell)
                if key in self.register_q:
                    return self.register_q[key]
                return self.release.pin_net(cell, "Q")
        if value not in (0, MASK):
            for candidate in self.index.get(value, ()):
                return candidate
            inverse = MASK ^ value
            for candidate in self.index.get(inverse, ()):
                output = self.net()
                self.add_cell("sg13g2_inv_1", [("A", candidate), ("Y", output)])
                self.index[value].append(output)
                return output
        if net not in self.patched.driver:
            raise SystemExit(f"eco_patch: {net} of the synthesis has no driver and no twin")
        cell, pin = self.patched.driver[net]
        kind, pins = self.patched.cells[cell]
        if kind.startswith("sg13g2_buf"):
            return self.realize(dict(pins)["A"])
        output = self.net()
        inputs = [(p, self.realize(n)) for p, n in pins if p not in OUTPUT_PINS[kind]]
        self.add_cell(kind, inputs + [(pin, output)])
        if value not in (0, MASK):
            self.index[value].append(output)
        return output

    def sweep(self):
        unloaded = self.initially_unloaded
        changed = True
        while changed:
            changed = False
            for cell in list(self.release.cells):
                kind, pins = self.release.cells[cell]
                if self.release.is_register(cell) or "tie" in kind or kind.startswith("RM_"):
                    continue
                outputs = [net for pin, net in pins if pin in OUTPUT_PINS[kind]]
                if not outputs or cell in unloaded:
                    continue
                if any(self.release.loads.get(net) or net in self.release.outputs for net in outputs):
                    continue
                for pin, net in pins:
                    if pin not in OUTPUT_PINS[kind]:
                        self.release.loads[net] = [(c, p) for c, p in self.release.loads[net] if c != cell]
                    else:
                        self.release.driver.pop(net, None)
                del self.release.cells[cell]
                if cell in self.new_cells:
                    del self.new_cells[cell]
                else:
                    self.removed.append(cell)
                changed = True

    def write(self, path, check_net):
        with open(path, "w") as handle:
            handle.write("# generated by eco/eco_patch.py from the release netlist and the patched synthesis\n")
            handle.write(f"set eco_check_net {tcl_word(odb_name(check_net))}\n")
            handle.write("set eco_new_nets [list]\n")
            live = self.live_nets()
            for name in self.new_nets:
                if name in live:
                    handle.write(f"lappend eco_new_nets {tcl_word(name)}\n")
            for name in self.register_q.values():
                handle.write(f"lappend eco_new_nets {tcl_word(odb_name(name))}\n")
            # new register, its D and Q nets, and a release register on the same clock and reset
            handle.write("set eco_new_registers [list]\n")
            for key, q_net in self.register_q.items():
                register = chr(92) + key
                d_net = self.release.pin_net(register, "D")
                twin = self.twin(register)
                handle.write(f"lappend eco_new_registers [list {tcl_word(odb_name(register))} "
                             f"{tcl_word(odb_name(d_net))} {tcl_word(odb_name(q_net))} {tcl_word(odb_name(twin))}]\n")
            handle.write("set eco_new_cells [list]\n")
            for name, kind in self.new_cells.items():
                if name.lstrip("\\") in self.register_q:
                    continue
                pins = " ".join(f"{pin} {tcl_word(odb_name(net) if net.startswith(chr(92)) else net)}"
                                for pin, net in self.release.cells[name][1])
                handle.write(f"lappend eco_new_cells [list {tcl_word(name)} {kind} [list {pins}]]\n")
            handle.write("set eco_connections [list]\n")
            for cell, pin, net in self.connections:
                if cell not in self.release.cells or cell in self.new_cells:
                    continue
                handle.write(f"lappend eco_connections [list {tcl_word(odb_name(cell))} {pin} "
                             f"{tcl_word(odb_name(net) if net.startswith(chr(92)) else net)}]\n")
            handle.write("set eco_removed [list]\n")
            for cell in self.removed:
                handle.write(f"lappend eco_removed {tcl_word(odb_name(cell))}\n")

    def twin(self, register):
        pins = dict(self.patched.cells[register][1])
        for other in self.patched.scope_registers():
            if other in self.register_q or register_key(other) in self.register_q:
                continue
            other_pins = dict(self.patched.cells[other][1])
            if other_pins.get("CLK") == pins.get("CLK") and other_pins.get("RESET_B") == pins.get("RESET_B"):
                return other
        raise SystemExit(f"eco_patch: no release register shares the clock and reset of {register}")

    def live_nets(self):
        live = set()
        for kind, pins in self.release.cells.values():
            for pin, net in pins:
                live.add(net)
        return live


if __name__ == "__main__":
    sys.exit(main())
