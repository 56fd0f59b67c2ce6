#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Edges of the ports, with the lane width of each stream bus
PORT_EDGES = {
    "clk": "north", "rst_n": "north", "pclk": "north", "presetn": "north",
    "coef_valid": "west", "coef_ready": "west", "coef_data": "west",
    "lvl_valid": "east", "lvl_ready": "east", "lvl_data": "east",
    "cost_valid": "east", "cost_ready": "east", "cost_data": "east",
    "bin_valid": "north", "bin_data": "north",
    "paddr": "north", "psel": "north", "penable": "north", "pwrite": "north",
    "pwdata": "north", "prdata": "north", "pready": "north", "pslverr": "north",
    "test_mode": "south", "scan_en": "south", "scan_in": "south", "scan_out": "south",
}
LANE_BITS = {
    "coef_valid": 1, "coef_ready": 1, "coef_data": 32,
    "lvl_valid": 1, "lvl_ready": 1, "lvl_data": 16,
    "cost_valid": 1, "cost_ready": 1, "cost_data": 48,
}
# Die and core boxes fixed at RTL freeze (specification, RTL freeze), in um
FROZEN_DIE = (0.0, 0.0, 263.466, 188.190)
FROZEN_CORE = (1.35, 1.35, 262.116, 186.840)
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
HALO_UM = 6.0
CHAINS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

misses = []


def check(condition, message):
    print(("  ok    " if condition else "  MISS  ") + message)
    if not condition:
        misses.append(message)
    return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def config_value(name, whole=False):
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+%s\s*\??=\s*(%s)" % (name, ".*\\S" if whole else "\\S+"), line)
            if match:
                return match.group(1)
    return None


def frozen_box(name, box, frozen, dbu):
    """Hold a box of the database and the flow configuration's value to the frozen one, to the database unit."""
    expected = tuple(round(value * dbu) for value in frozen)
    text = " ".join("%.3f" % (value / dbu) for value in box)
    check(box == expected, "%s %s um (frozen %s)" % (name, text, " ".join("%.3f" % value for value in frozen)))
    configured = config_value(name.upper() + "_AREA", whole=True)
    try:
        values = tuple(round(float(value) * dbu) for value in configured.split())
    except (AttributeError, ValueError):
        values = None
    check(values == expected, "flow configuration %s_AREA = %s" % (name.upper(), configured))


def load(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        print("Reading %s" % arguments.odb)
        odb.read_db(database, arguments.odb)
    else:
        lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
        for lef in lefs:
            odb.read_lef(database, lef)
        print("Reading %s" % arguments.def_file)
        odb.read_def(database.getTech(), arguments.def_file)
    return database.getChip().getBlock()


def signal_pin_count(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed rdoq to its floorplan and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    arguments = parser.parse_args()

    block = load(arguments)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    site = block.getRows()[0].getSite().getWidth()
    row_height = block.getRows()[0].getSite().getHeight()
    placed = arguments.stage == "placed"

    print("Outline")
    frozen_box("die", die, FROZEN_DIE, dbu)
    frozen_box("core", core, FROZEN_CORE, dbu)
    aspect = die_width / die_height
    check(abs(aspect - 1.4) < 0.01, "die %.3f x %.3f um, aspect %.3f (1.4)" % (die_width / dbu, die_height / dbu, aspect))

    print("Utilization")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core_area
    if placed:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              "cells, taps and macros over the core %.2f%% (%.0f +- %.0f)"
              % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    else:
        print("  note  %.2f%% before placement, judged on the placed netlist" % utilization)

    print("Keep-out")
    keepout = None
    for blockage in block.getBlockages():
        box = box_of(blockage.getBBox())
        if not blockage.isSoft() and box[1] <= die[1]:
            keepout = box
    if check(keepout is not None, "hard placement blockage on the south edge"):
        nominal = (round(die[0] + 0.44 * die_width), die[1], round(die[0] + 0.56 * die_width),
                   round(die[1] + 0.10 * die_height))
        print("  note  keep-out %.3f to %.3f um wide, %.3f um deep (12%% and 10%% of the die)"
              % (nominal[0] / dbu, nominal[2] / dbu, nominal[3] / dbu))
        check(keepout[0] <= nominal[0] + 1 and keepout[2] >= nominal[2] - 1 and keepout[3] >= nominal[3] - 1
              and keepout[2] - keepout[0] - (nominal[2] - nominal[0]) <= 2 * site
              and keepout[3] - nominal[3] < 1.5 * row_height,
              "placement blockage covers it, to the next site and the row whose rail clears it")
        inside = [inst.getName() for inst in insts if inst.isPlaced() and overlaps(box_of(inst.getBBox()), keepout)]
        check(not inside, "no instance in it (%d found%s)" % (len(inside), ", first " + inside[0] if inside else ""))
        rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keepout)]
        check(not rows, "no row in it (%d found)" % len(rows))
        for layer_name in SIGNAL_LAYERS:
            covered = any(obstruction.getBBox().getTechLayer().getName() == layer_name
                          and box_of(obstruction.getBBox())[0] <= nominal[0] + 1
                          and box_of(obstruction.getBBox())[1] <= nominal[1]
                          and box_of(obstruction.getBBox())[2] >= nominal[2] - 1
                          and box_of(obstruction.getBBox())[3] >= nominal[3] - 1
                          for obstruction in block.getObstructions())
            check(covered, "routing blockage on %s over it" % layer_name)
        supply = 0
        for net in block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    layer = sbox.getTechLayer()
                    if sbox.isVia() or layer is None or layer.getName() not in SIGNAL_LAYERS:
                        continue
                    if overlaps(box_of(sbox), nominal):
                        supply += 1
        check(supply == 0, "no supply wire on M1 to M7 in it (%d found)" % supply)

    print("Pins")
    pin_misses = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        pins = list(bterm.getBPins())
        if not pins or not pins[0].getBoxes():
            pin_misses.append("%s unplaced" % name)
            continue
        shape = pins[0].getBoxes()[0]
        box = box_of(shape)
        layer = shape.getTechLayer().getName()
        x = (box[0] + box[2]) / 2.0
        y = (box[1] + box[3]) / 2.0
        if box[0] <= die[0]:
            edge = "west"
        elif box[2] >= die[2]:
            edge = "east"
        elif box[1] <= die[1]:
            edge = "south"
        else:
            edge = "north"
        if PORT_EDGES.get(base) != edge:
            pin_misses.append("%s on the %s edge, %s expected" % (name, edge, PORT_EDGES.get(base)))
        if layer not in ("M4", "M5"):
            pin_misses.append("%s on %s" % (name, layer))
        if base in LANE_BITS:
            lane = bit // LANE_BITS[base]
            north = y > (die[1] + die[3]) / 2.0
            if north != (lane == 0):
                pin_misses.append("%s of lane %d on the %s half" % (name, lane, "north" if north else "south"))
        if keepout and base == "scan_out" and x <= keepout[2]:
            pin_misses.append("%s not east of the keep-out" % name)
        if keepout and base in ("scan_in", "scan_en", "test_mode") and x >= keepout[0]:
            pin_misses.append("%s not west of the keep-out" % name)
    check(not pin_misses, "every signal port on its edge, layer and half%s"
          % ("" if not pin_misses else ": " + "; ".join(pin_misses[:5])))

    print("Routing layers")
    check(config_value("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is %s (M7)" % config_value("MAX_ROUTING_LAYER"))
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        layers = set()
        if bterm:
            for pin in bterm.getBPins():
                layers.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
        check(layers == {"M9"}, "%s pins on %s (M9)" % (net_name, ", ".join(sorted(layers)) or "nothing"))

    print("Macros")
    m4_pitch = tech.findLayer("M4").getPitchY()
    lane_banks = {}
    for inst in macros:
        master = inst.getMaster().getName()
        box = box_of(inst.getBBox())
        name = inst.getName()
        ok = check(inst.getOrient() == "R0", "%s %s R0 (%s)" % (name, master, inst.getOrient()))
        ok &= check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "%s fixed" % name)
        check(box[1] % m4_pitch == 0, "%s on the M4 track pitch" % name)
        halo = (box[0] - int(HALO_UM * dbu), box[1], box[0], box[3])
        soft = any(blockage.isSoft() and box_of(blockage.getBBox())[0] <= max(halo[0], core[0])
                   and box_of(blockage.getBBox())[2] >= halo[2] for blockage in block.getBlockages()
                   if overlaps(box_of(blockage.getBBox()), halo))
        check(soft, "%s has a %.0f um soft halo on its pin side" % (name, HALO_UM))
        neighbours = [other.getName() for other in macros if other is not inst
                      and overlaps(box_of(other.getBBox()), halo)]
        check(not neighbours, "%s halo clear of other macros" % name)
        if master == "fakeram_256x64":
            lane = re.search(r"u_lane\W*(\d+)", name)
            lane_banks.setdefault(int(lane.group(1)) if lane else -1, []).append(box)
        elif master == "fakeregfile_64x64":
            check(core[3] - box[3] < m4_pitch, "%s at the north edge" % name)
    if check(sorted(lane_banks) == [0, 1] and all(len(rows) == 4 for rows in lane_banks.values()),
             "four fakeram_256x64 in each of two lanes"):
        centre = (die[0] + die[2]) / 2.0
        check(all(core[3] - box[3] < m4_pitch and box[0] >= centre for box in lane_banks[0]),
              "lane 0 banks along the north edge in the east half")
        south = all(box[1] - core[1] < m4_pitch for box in lane_banks[1])
        east = sum(1 for box in lane_banks[1] if keepout and box[0] >= keepout[2])
        west = sum(1 for box in lane_banks[1] if keepout and box[2] <= keepout[0])
        check(south and (east == 4 or (east == 2 and west == 2)),
              "lane 1 banks along the south edge, %d east and %d west of the keep-out" % (east, west))

    print("M7 bands")
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX()
    pitch = tracks[1] - tracks[0]
    obstructions = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == "M7"]
    bands = []
    for first in range(0, len(tracks), 64):
        last = min(first + 15, len(tracks) - 1)
        bands.append((max(die[0], tracks[first] - pitch // 2), tracks[last] + pitch // 2))
    missing = [band for band in bands if not any(o[0] <= band[0] and o[2] >= band[1]
                                                  and o[1] <= die[1] and o[3] >= die[3] for o in obstructions)]
    check(not missing, "%d bands of 16 in 64 M7 tracks blocked over the full height (%d missing)"
          % (len(bands), len(missing)))
    in_bands = 0
    straps = {"VDD": 0, "VSS": 0}
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {sbox.getTechLayer().getName()}
                    if layers == {"M7"} and net.getName() in straps:
                        straps[net.getName()] += 1
                if "M7" not in layers:
                    continue
                if any(sbox.xMin() < band[1] and band[0] < sbox.xMax() for band in bands):
                    in_bands += 1
    check(in_bands == 0, "no supply wire or via on M7 in a band (%d found)" % in_bands)
    check(straps["VDD"] > 0 and straps["VDD"] == straps["VSS"],
          "M7 straps outside the bands, %d VDD and %d VSS" % (straps["VDD"], straps["VSS"]))

    print("Padding")
    padded = {}
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if master.getType() == "CORE" and signal_pin_count(master) >= 6:
                padded[master.getName()] = True
    print("  note  %d masters have six or more signal pins" % len(padded))
    if placed:
        rows = {}
        for inst in cells:
            if inst.isPlaced():
                box = box_of(inst.getBBox())
                rows.setdefault(box[1], []).append((box[0], box[2], inst))
        tight = []
        count = 0
        for row in rows.values():
            row.sort(key=lambda item: item[0])
            for index, (left, right, inst) in enumerate(row):
                if inst.getMaster().getName() not in padded:
                    continue
                count += 1
                if index > 0 and left - row[index - 1][1] < site:
                    tight.append(inst.getName())
                elif index + 1 < len(row) and row[index + 1][0] - right < site:
                    tight.append(inst.getName())
        check(not tight, "%d padded cells keep a free site on each side (%d do not%s)"
              % (count, len(tight), ", first " + tight[0] if tight else ""))

    print("Scan chains")
    if placed:
        check_chains(block)

    print("%d misses" % len(misses))
    return 1 if misses else 0


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            net = source.findITerm("A").getNet()
        else:
            return None
    return None


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "DFFASRHQN"))]
    others = [inst.getName() for inst in block.getInsts()
              if re.match(r"(DFF|SDF|DHL)", inst.getMaster().getName())
              and not inst.getMaster().getName().startswith(("SDFH", "DFFASRHQN"))]
    check(not others, "every flop is a scan flop or a reset synchronizer (%d others)" % len(others))
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        members = []
        clocks = []
        lockups = 0
        end = None
        for _ in range(2 * len(flops) + 64):
            step = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" or (pin == "A1" and inst.getName().startswith("scan_mux")):
                    step = ("scan", inst, pin)
                elif pin == "D" and master.startswith("DLL"):
                    step = ("lockup", inst, pin)
                elif pin == "A" and inst.getName().startswith("scan_out_buffer"):
                    step = ("out", inst, pin)
                elif pin == "A" and re.match(r"(BUF|HB)", master) and step is None:
                    step = ("buffer", inst, pin)
            if step is None:
                break
            kind, inst, pin = step
            if kind == "out":
                output = inst.findITerm("Y").getNet()
                end = output.getBTerms()[0].getName() if output.getBTerms() else None
                break
            if kind == "buffer":
                net = inst.findITerm("Y").getNet()
                if net.getBTerms():
                    end = net.getBTerms()[0].getName()
                    break
                continue
            if kind == "lockup":
                lockups += 1
                net = inst.findITerm("Q").getNet()
                continue
            if pin == "A1":
                mux_output = inst.findITerm("Y").getNet()
                inst = [i.getInst() for i in mux_output.getITerms() if i.getMTerm().getName() == "D"][0]
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            members.append(inst)
            clocks.append(clock_root(inst))
            net = inst.findITerm("QN").getNet()
        changes = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
        lengths.append(len(members))
        check(end == "scan_out[%d]" % chain and members,
              "chain %d runs from scan_in[%d] to %s through %d flops" % (chain, chain, end, len(members)))
        check(lockups == changes, "chain %d has %d lockup latches for %d clock changes" % (chain, lockups, changes))
        if members:
            check("sync_stage1" not in members[-1].getName(),
                  "chain %d ends on %s, not a synchronizer's first stage" % (chain, members[-1].getName()))
    check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop (%d to %d)" % (min(lengths), max(lengths)))
    check(len(seen) == len(flops), "%d of %d flops on a chain" % (len(seen), len(flops)))


if __name__ == "__main__":
    sys.exit(main())
