#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spares and revision field against the spare list
# ============================================================================

# Run as: openroad -python -exit spare_check.py --odb DB --list LIST

import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import clock_source  # noqa: E402

LINE = re.compile(r"^(\S+) (\S+) (\S+) (-?\d+\.\d{3}) (-?\d+\.\d{3}) (R0|MX|MY|R180) ?((?:\S+=\S+ ?)*)$")
SPARE = re.compile(r"^spare_")
REVISION = re.compile(r"^u_ctl_regs\.u_rev_field\.g_bit\[(\d)\]\.(high|low)_cell$")


def plain(name):
    return name.replace("\\", "")


def read_list(path, fail):
    entries = {}
    for number, text in enumerate(open(path).read().splitlines(), 1):
        match = LINE.match(text)
        if not match:
            fail("line %d of the list is not understood: %r" % (number, text))
            continue
        group, name, master, x, y, orient, pins = match.groups()
        connections = dict(pair.split("=", 1) for pair in pins.split())
        if plain(name) in entries:
            fail("line %d lists %s again" % (number, name))
        entries[plain(name)] = {"group": group, "master": master, "x": float(x), "y": float(y),
                                "orient": orient, "pins": connections}
    if not entries:
        fail("the list %s is empty" % path)
    return entries


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driven(net):
    return any(iterm.isOutputSignal() for iterm in net.getITerms()) or \
        any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


# scan_en through the buffers that repair put on its tree
def reaches_scan_enable(net):
    for _ in range(32):
        if net is None:
            return False
        if any(plain(bterm.getName()) == "scan_en" for bterm in net.getBTerms()):
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sg13g2_buf_"):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


def check(block, entries, fail):
    unit = float(block.getDefUnits())
    found = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if SPARE.match(name) or REVISION.match(name):
            found[name] = inst
    for name in sorted(set(found) - set(entries)):
        fail("%s is in the database and not in the list" % name)

    tie_loads = defaultdict(set)
    listed_loads = defaultdict(set)
    revision = {}
    for name, entry in sorted(entries.items()):
        inst = found.get(name)
        if inst is None:
            fail("%s of group %s is missing" % (name, entry["group"]))
            continue
        master = inst.getMaster().getName()
        if master != entry["master"]:
            fail("%s is %s, listed as %s" % (name, master, entry["master"]))
        x, y = [value / unit for value in inst.getLocation()]
        if abs(x - entry["x"]) > 0.0005 or abs(y - entry["y"]) > 0.0005 or inst.getOrient() != entry["orient"]:
            fail("%s stands at %.3f %.3f %s, listed at %.3f %.3f %s"
                 % (name, x, y, inst.getOrient(), entry["x"], entry["y"], entry["orient"]))
        if not inst.isFixed():
            fail("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        if not inst.isDoNotTouch():
            fail("%s is not dont-touch" % name)

        signal = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()
                  if iterm.getSigType() not in ("POWER", "GROUND")}
        for pin in sorted(set(signal) - set(entry["pins"])):
            fail("%s/%s has no listed connection" % (name, pin))
        for pin, wanted in sorted(entry["pins"].items()):
            iterm = signal.get(pin)
            if iterm is None:
                fail("%s has no pin %s" % (name, pin))
                continue
            net = iterm.getNet()
            if wanted == "open":
                others = [] if net is None else [other for other in net.getITerms() if other != iterm] + \
                    list(net.getBTerms())
                if others:
                    fail("%s/%s is meant to be open and reaches %d pins" % (name, pin, len(others)))
            elif wanted.startswith("clock:"):
                source = clock_source(iterm) if net is not None else ""
                if source != wanted[6:]:
                    fail("%s/%s is clocked from '%s', not %s" % (name, pin, source, wanted[6:]))
            elif wanted == "scan_en":
                if not reaches_scan_enable(net):
                    fail("%s/%s is not on scan_en" % (name, pin))
            elif wanted == "chain":
                if net is None or (pin == "SCD" and not driven(net)) or \
                        (pin == "Q" and not loads_of(net) and not net.getBTerms()):
                    fail("%s/%s is in no scan chain" % (name, pin))
            elif net is None or plain(net.getName()) != plain(wanted):
                fail("%s/%s is on %s, listed on %s" % (name, pin, "no net" if net is None else
                                                      plain(net.getName()), wanted))
            elif iterm.isInputSignal():
                listed_loads[plain(wanted)].add("%s/%s" % (name, pin))
            elif not entry["master"].startswith("sg13g2_tie"):
                # A spare gate or flip-flop that a revision uses drives the
                # listed logic net; the rules below are those of tie cells.
                continue
            else:
                tie_loads[plain(wanted)] = {"%s/%s" % (plain(load.getInst().getName()), load.getMTerm().getName())
                                            for load in loads_of(net)}
                if not net.isDoNotTouch():
                    fail("net %s is not dont-touch" % plain(wanted))
        match = REVISION.match(name)
        if match and "open" not in entry["pins"].values():
            revision.setdefault(int(match.group(1)), []).append(match.group(2))

    # ---- a spare tie drives its listed pins and no other ----------------------------
    for net, loads in sorted(tie_loads.items()):
        if net.startswith("spare_") and loads != listed_loads[net]:
            extra = sorted(loads - listed_loads[net])
            lost = sorted(listed_loads[net] - loads)
            fail("tie net %s has %d pins not in the list (%s) and lacks %d (%s)"
                 % (net, len(extra), " ".join(extra[:3]), len(lost), " ".join(lost[:3])))
        elif not net.startswith("spare_"):
            if not loads or any(SPARE.match(load) for load in loads):
                fail("revision net %s drives no read logic, or drives a spare" % net)

    # ---- revision field: one cell a bit, side by side -------------------------------
    value = 0
    for bit in range(8):
        kinds = revision.get(bit, [])
        if len(kinds) != 1:
            fail("revision bit %d is driven by %d cells" % (bit, len(kinds)))
            continue
        value |= (kinds[0] == "high") << bit
        high = found.get("u_ctl_regs.u_rev_field.g_bit[%d].high_cell" % bit)
        low = found.get("u_ctl_regs.u_rev_field.g_bit[%d].low_cell" % bit)
        if high is None or low is None:
            continue
        a, b = high.getBBox(), low.getBBox()
        if a.yMin() != b.yMin() or (a.xMax() != b.xMin() and b.xMax() != a.xMin()):
            fail("revision bit %d's cells do not stand side by side" % bit)

    # ---- nothing over a spare --------------------------------------------------------
    bins = defaultdict(list)
    size = int(20 * unit)
    for inst in block.getInsts():
        box = inst.getBBox()
        for bx in range(box.xMin() // size, box.xMax() // size + 1):
            for by in range(box.yMin() // size, box.yMax() // size + 1):
                bins[(bx, by)].append(inst)
    for name, inst in sorted(found.items()):
        box = inst.getBBox()
        near = set()
        for bx in range(box.xMin() // size, box.xMax() // size + 1):
            for by in range(box.yMin() // size, box.yMax() // size + 1):
                near.update(bins[(bx, by)])
        for other in near:
            if other == inst:
                continue
            o = other.getBBox()
            if o.xMin() < box.xMax() and box.xMin() < o.xMax() and o.yMin() < box.yMax() and box.yMin() < o.yMax():
                fail("%s overlaps %s" % (name, plain(other.getName())))
    return value, len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    failures = []
    fail = failures.append
    for path in (args.odb, args.list):
        if not os.path.isfile(path):
            fail("no file at %s" % path)
    value = None
    count = 0
    if not failures:
        import odb
        entries = read_list(args.list, fail)
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        value, count = check(block, entries, fail)
        groups = {entry["group"] for entry in entries.values() if entry["group"] != "revision"}
        spares = [entry for entry in entries.values() if entry["group"] != "revision"]
        print("note: %d spare groups, %d spare cells listed, revision field reads 0x%02X"
              % (len(groups), len(spares), value))
    for failure in failures[:200]:
        print("SPARE FAIL " + failure)
    if len(failures) > 200:
        print("SPARE FAIL and %d more" % (len(failures) - 200))
    if failures:
        print("SPARE FAIL %d differences in %s" % (len(failures), args.odb))
    else:
        print("SPARE PASS %d cells as listed in %s" % (count, args.odb))


main()
