#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed lsi against its floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ============================================================================
# Facts from the database, read inside openroad
# ============================================================================

def clock_source(iterm):
    """Input port whose clock reaches the pin in functional mode."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate.getInst()
        if driver is None:
            return ""
        if driver.getMaster().getName() == "sg13g2_mux2_2":
            net = driver.findITerm("A0").getNet()
        elif driver.findITerm("CLK") is not None:
            net = driver.findITerm("CLK").getNet()
        else:
            net = driver.findITerm("A").getNet()
    return ""


def dump(odb_path, json_path, scan_cell, lockup_cell):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    unit = float(block.getDefUnits())

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "macros": [], "cells": [], "ports": [], "chains": [], "scan_flops": 0,
             "spare_flops": [], "other_flops": [], "supply_layers": [], "signal_layers": []}

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            facts["macros"].append({"name": inst.getName(), "master": master.getName(),
                                    "orient": inst.getOrient(), "box": box(inst.getBBox())})
            continue
        facts["cells"].append({"name": inst.getName(), "master": master.getName(),
                               "placed": inst.isPlaced(), "box": box(inst.getBBox())})
        if master.getName() == scan_cell:
            facts["scan_flops"] += 1
            if inst.getName().startswith("spare_"):
                facts["spare_flops"].append(inst.getName())
        elif master.isSequential() and master.getName() != lockup_cell \
                and "gcp" not in master.getName():
            facts["other_flops"].append(inst.getName().replace("\\", ""))

    for bterm in block.getBTerms():
        pins = []
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                pins.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})
        facts["ports"].append({"name": bterm.getName().replace("\\", ""), "io": bterm.getIoType(),
                               "use": bterm.getSigType(), "pins": pins})

    supply = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply.add(shape.getTechLayer().getName())
    facts["supply_layers"] = sorted(supply)

    signal = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                signal.add(layer.getName())
    facts["signal_layers"] = sorted(signal)

    # chains from scan_in[i] through SCD and Q, or a lockup latch's D and Q,
    # across any buffers and hold delay cells that repair put on the way
    def successors(start):
        found, ports, nets, seen = [], [], [start], set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            ports += [port.getName().replace("\\", "") for port in net.getBTerms()
                      if port.getName().startswith("scan_out")]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if (master == scan_cell and pin == "SCD") or (master == lockup_cell and pin == "D"):
                    found.append(inst)
                elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    nets.append(inst.findITerm("X").getNet())
        return found, ports

    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName().replace("\\", ""))
        if not match:
            continue
        chain = {"index": int(match.group(1)), "members": [], "end": None, "forks": 0}
        net = bterm.getNet()
        visited = set()
        while True:
            found, ports = successors(net)
            if len(found) + len(ports) > 1:
                chain["forks"] += 1
            if ports:
                chain["end"] = ports[0]
                break
            if not found or found[0].getName() in visited:
                break
            inst = found[0]
            visited.add(inst.getName())
            master = inst.getMaster().getName()
            tree = clock_source(inst.findITerm("CLK" if master == scan_cell else "GATE_N"))
            chain["members"].append({"name": inst.getName().replace("\\", ""),
                                     "master": master, "tree": tree})
            net = inst.findITerm("Q").getNet()
        facts["chains"].append(chain)

    with open(json_path, "w") as handle:
        json.dump(facts, handle)


# ============================================================================
# Targets from the flow's settings
# ============================================================================

def read_settings():
    import tkinter
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % os.path.join(ROOT, "flow", "settings.tcl"))
    names = ["core_x0", "core_y0", "core_x1", "core_y1", "core_width", "core_height",
             "utilization", "aspect", "sram_cell", "sram_width", "sram_height",
             "halo_back", "halo_pins", "halo_side", "south_band", "band_height",
             "west_strip", "east_strip", "dma_west", "dma_east", "route_bottom",
             "route_top", "signal_layers", "scan_chains", "scan_flop_cell",
             "lockup_cell", "sync_first_stage"]
    settings = {}
    for name in names:
        value = tcl.getvar(name)
        try:
            settings[name] = float(value)
        except (TypeError, ValueError):
            settings[name] = value
    settings["signal_layers"] = str(settings["signal_layers"]).split()
    return settings


# ============================================================================
# Checks
# ============================================================================

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die):
    if box[0] <= die[0] + 0.01:
        return "west"
    if box[2] >= die[2] - 0.01:
        return "east"
    if box[1] <= die[1] + 0.01:
        return "south"
    if box[3] >= die[3] - 0.01:
        return "north"
    return "inside"


def check(facts, s):
    failures = []
    notes = []

    def fail(text):
        failures.append(text)

    # ---- outline and utilization ----------------------------------------------
    core = facts["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width / height - s["aspect"]) > 0.01 * s["aspect"]:
        fail("core is %.1f x %.1f um, not %.2f to 1" % (width, height, s["aspect"]))
    if abs(width - s["core_width"]) > 0.5 or abs(height - s["core_height"]) > 4:
        fail("core is %.1f x %.1f um, the settings say %.1f x %.1f"
             % (width, height, s["core_width"], s["core_height"]))
    if s["utilization"] != 0.52:
        fail("settings give a utilization of %.2f, the target is 0.52" % s["utilization"])
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in facts["cells"])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = (cell_area + macro_area) / (width * height)
    notes.append("utilization %.1f%% (cells %.0f um2, macros %.0f um2)"
                 % (100 * utilization, cell_area, macro_area))
    if utilization > s["utilization"]:
        fail("utilization %.1f%% is above %.0f%%" % (100 * utilization, 100 * s["utilization"]))
    unplaced = [c["name"] for c in facts["cells"] if not c["placed"]]
    if unplaced:
        fail("%d cells are not placed, such as %s" % (len(unplaced), unplaced[0]))

    # ---- macros: count, rows, orientation, keep-outs ---------------------------
    if s["halo_back"] < 20:
        fail("back halo %.1f um is under 20 um" % s["halo_back"])
    macros = [m for m in facts["macros"] if m["master"] == s["sram_cell"]]
    if len(macros) != 9:
        fail("%d macros of %s, expected 9" % (len(macros), s["sram_cell"]))
    for macro in macros:
        box = macro["box"]
        if abs((box[2] - box[0]) - s["sram_width"]) > 0.01 or abs((box[3] - box[1]) - s["sram_height"]) > 0.01:
            fail("%s is turned on its side" % macro["name"])
            continue
        band = int((s["core_y1"] - box[3]) // s["band_height"])
        band_top = s["core_y1"] - band * s["band_height"]
        band_bottom = band_top - s["band_height"]
        west = box[2] <= s["dma_west"] + s["core_x0"]
        east = box[0] >= s["dma_east"] + s["core_x0"]
        upper = box[3] > (band_top + band_bottom) / 2
        if band > 2:
            fail("%s lies in the south band" % macro["name"])
        if not (west or east):
            fail("%s lies in the DMA channel" % macro["name"])
        if upper and macro["orient"] != "R0":
            fail("%s in an upper row is %s, not R0 with its pins down" % (macro["name"], macro["orient"]))
        if not upper and (macro["orient"] != "MX" or not west):
            fail("%s in a lower row is %s %s, not MX on the west side"
                 % (macro["name"], macro["orient"], "west" if west else "east"))
        if upper:
            keep = [box[0] - s["halo_side"], box[1] - s["halo_pins"], box[2] + s["halo_side"], box[3] + s["halo_back"]]
        else:
            keep = [box[0] - s["halo_side"], box[1] - s["halo_back"], box[2] + s["halo_side"], box[3] + s["halo_pins"]]
        inside = [c["name"] for c in facts["cells"] if overlaps(c["box"], keep)]
        if inside:
            fail("%d cells lie in the keep-out of %s, such as %s" % (len(inside), macro["name"], inside[0]))
    for band in range(3):
        rows = [m for m in macros if int((s["core_y1"] - m["box"][3]) // s["band_height"]) == band]
        if len(rows) != 3:
            fail("band %d holds %d macros, not 3" % (band, len(rows)))

    # ---- pins by interface --------------------------------------------------------
    die = facts["die"]
    x0 = s["core_x0"]
    openings = [(x0, x0 + s["west_strip"]), (x0 + s["dma_west"], x0 + s["dma_east"]),
                (s["core_x1"] - s["east_strip"], s["core_x1"])]
    dma = (x0 + s["dma_west"], x0 + s["dma_east"])

    def band_of(name):
        link = re.match(r"(?:rx_clk|rx_data|rx_par|tx_clk|tx_data|rx_rst_n)(\d)", name)
        core = re.match(r"mc(\d)_", name)
        flag = re.match(r"flag_(?:div|err)\[(\d)\]", name)
        for match in (link, core, flag):
            if match:
                return int(match.group(1))
        return None

    sides = [("rx_clk*", "west"), ("rx_data*", "west"), ("rx_par*", "west"), ("tx_*", "west"),
             ("mc*", "east"), ("flag_*", "east"), ("tgt*", "south"),
             ("dma_wr_i*", "north"), ("dma_rd_o*", "north"), ("dma_wr_o*", "south"), ("dma_rd_i*", "south"),
             ("ctl_*", "north"), ("core_clk", "north"), ("hclk", "north"), ("*rst_n*", "north"),
             ("test_mode", "north"), ("scan_*", "north"), ("VDD", "supply"), ("VSS", "supply")]
    for port in facts["ports"]:
        name = port["name"]
        wanted = next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            fail("port %s belongs to no interface" % name)
            continue
        if not port["pins"]:
            fail("port %s has no pin" % name)
            continue
        if wanted == "supply":
            layers = {pin["layer"] for pin in port["pins"]}
            if layers != {"TopMetal1"}:
                fail("supply port %s has pins on %s, not TopMetal1 alone" % (name, sorted(layers)))
            continue
        pin = port["pins"][0]
        side = side_of(pin["box"], die)
        if side != wanted:
            fail("port %s is on the %s edge, not the %s" % (name, side, wanted))
            continue
        if pin["layer"] not in s["signal_layers"]:
            fail("port %s is on %s" % (name, pin["layer"]))
        middle_x = (pin["box"][0] + pin["box"][2]) / 2
        middle_y = (pin["box"][1] + pin["box"][3]) / 2
        if side == "north" and not any(low <= middle_x <= high for low, high in openings):
            fail("port %s stands behind a macro on the north edge" % name)
        if name.startswith("dma_") and not dma[0] <= middle_x <= dma[1]:
            fail("port %s is outside the DMA channel" % name)
        band = band_of(name)
        if side in ("west", "east") and band is not None:
            top = s["core_y1"] - band * s["band_height"]
            if not top - s["band_height"] <= middle_y <= top:
                fail("port %s is not level with band %d" % (name, band))

    # ---- scan chains ---------------------------------------------------------------
    chains = facts["chains"]
    if facts["other_flops"]:
        fail("%d flip-flops are not %s, such as %s"
             % (len(facts["other_flops"]), s["scan_flop_cell"], facts["other_flops"][0]))
    if len(chains) != s["scan_chains"]:
        fail("%d scan inputs, expected %d chains" % (len(chains), s["scan_chains"]))
    stitched = 0
    for chain in sorted(chains, key=lambda c: c["index"]):
        members = chain["members"]
        flops = [m for m in members if m["master"] == s["scan_flop_cell"]]
        stitched += len(flops)
        if chain["forks"]:
            fail("chain %d branches %d times" % (chain["index"], chain["forks"]))
        if chain["end"] != "scan_out[%d]" % chain["index"]:
            fail("chain %d ends at %s, not scan_out[%d]" % (chain["index"], chain["end"], chain["index"]))
        if flops and fnmatch.fnmatchcase(flops[-1]["name"], s["sync_first_stage"]):
            fail("chain %d ends on a synchronizer's first stage %s" % (chain["index"], flops[-1]["name"]))
        for before, after in zip(members, members[1:]):
            if before["master"] == s["scan_flop_cell"] and after["master"] == s["scan_flop_cell"] \
                    and before["tree"] != after["tree"]:
                fail("chain %d moves from %s to %s at %s with no lockup latch"
                     % (chain["index"], before["tree"], after["tree"], after["name"]))
        notes.append("chain %d: %d flip-flops, %d lockup latches"
                     % (chain["index"], len(flops), len(members) - len(flops)))
    if stitched != facts["scan_flops"]:
        fail("%d of %d scan flip-flops are in a chain" % (stitched, facts["scan_flops"]))

    # Spare flip-flops are counted with the others and must sit in a chain on a
    # clock tree like them.
    members = {m["name"]: m for c in chains for m in c["members"]}
    for name in facts["spare_flops"]:
        if name not in members:
            fail("spare flip-flop %s is in no chain" % name)
        elif not members[name]["tree"]:
            fail("spare flip-flop %s is clocked from no tree" % name)
    notes.append("%d of the scan flip-flops are spares" % len(facts["spare_flops"]))
    lengths = [len([m for m in c["members"] if m["master"] == s["scan_flop_cell"]]) for c in chains]
    if lengths and max(lengths) - min(lengths) > 2:
        fail("chains differ in length from %d to %d" % (min(lengths), max(lengths)))

    # ---- routing layers ---------------------------------------------------------
    if s["signal_layers"] != ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"] or s["route_top"] != "Metal5":
        fail("signal layers are %s up to %s, not Metal1 to Metal5" % (s["signal_layers"], s["route_top"]))
    above = [layer for layer in facts["signal_layers"] if layer not in s["signal_layers"]]
    if above:
        fail("signal wires on %s" % above)
    if "TopMetal2" in facts["supply_layers"]:
        fail("the grid uses TopMetal2, which is the chip's")
    for layer in ("Metal5", "TopMetal1"):
        if layer not in facts["supply_layers"]:
            fail("the grid has no %s" % layer)

    return failures, notes


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "lsi", "3_place.odb"))
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--cells", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.odb, args.dump, *args.cells)
        return 0

    # A check that can't run fails.
    if not os.path.exists(args.odb):
        print("FAIL: no database at %s" % args.odb)
        return 1
    settings = read_settings()
    with tempfile.TemporaryDirectory() as scratch:
        facts_path = os.path.join(scratch, "facts.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--odb", args.odb,
                   "--dump", facts_path, "--cells", settings["scan_flop_cell"], settings["lockup_cell"]]
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(facts_path):
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print("FAIL: could not read %s" % args.odb)
            return 1
        with open(facts_path) as handle:
            facts = json.load(handle)

    failures, notes = check(facts, settings)
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("%s: %d failures in %s" % ("FAIL" if failures else "PASS", len(failures), args.odb))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
