#!/usr/bin/env python3
"""Detailed route around held clock trunks"""

import argparse
import re
import sys
import time

import odb
from openroad import Design, Tech

PATCH = re.compile(r"(?:\+ ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+)?(?: MASK \d+)? \( (-?\d+) (-?\d+) \) "
                   r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")

parser = argparse.ArgumentParser(description="Route the signal nets with the clock trunk wiring held as blockages.")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="design written from 5_1_grt.odb")
parser.add_argument("--guides", required=True, help="route.guide of the same global route")
parser.add_argument("--trunk", required=True, help="routed trunk database from trunk_import.py")
parser.add_argument("--trunk-def", help="its DEF, for the patches (default: the database name with .def)")
parser.add_argument("--nets", required=True, help="trunk net names, one a line")
parser.add_argument("--output", required=True, help="routed DEF, with the trunk nets unrouted and their wiring as blockages")
parser.add_argument("--threads", type=int, default=6)
parser.add_argument("--end-iteration", type=int, default=14)
parser.add_argument("--drc", default="trunk_hold_drc.rpt")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="keep only the cells in this box, in um (a trial)")
parser.add_argument("--no-route", action="store_true", help="write the held design without routing")
arguments = parser.parse_args()
start = time.time()


def say(text):
    print("trunk_hold: %s (%.0f s)" % (text, time.time() - start), flush=True)


def fail(text):
    print("trunk_hold: FAIL, %s" % text, flush=True)
    sys.exit(1)


def patches(def_file, wanted):
    # The wire path iterator skips RECT patches, so take them from the DEF
    found = {}
    name = None
    body = []
    in_nets = False
    for line in open(def_file):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            body = []
        if name in wanted:
            body.append(line)
            if line.rstrip().endswith(";"):
                found[name] = PATCH.findall("".join(body))
    return found


# Load the design from DEF
# Start from LEF and DEF, not from the .odb: the sign-off tool's ECO notes report
# a router crash on special nets made in a session loaded from the .odb.
tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(arguments.def_file)
if not arguments.window:
    design.evalTclString("read_guides %s" % arguments.guides)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
names = [line.strip() for line in open(arguments.nets) if line.strip()]
held = set(names)
say("%d nets, %d trunk nets listed" % (len(list(block.getNets())), len(names)))

# Cut the design down to a window
if arguments.window:
    x0, y0, x1, y1 = (int(round(value * dbu)) for value in arguments.window)
    removed = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if x0 <= (box.xMin() + box.xMax()) // 2 <= x1 and y0 <= (box.yMin() + box.yMax()) // 2 <= y1:
            continue
        # Keep the trunk cells, so that the trunk nets stay whole, but free them of other nets.
        iterms = [iterm for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        if any(iterm.getNet().getName() in held for iterm in iterms):
            for iterm in iterms:
                if iterm.getNet().getName() not in held:
                    iterm.disconnect()
            continue
        odb.dbInst_destroy(inst)
        removed += 1
    empty = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in held:
            continue
        if not list(net.getITerms()) and not list(net.getBTerms()):
            odb.dbNet_destroy(net)
            empty += 1
    say("window kept %d cells (%d removed), %d empty nets removed" % (len(list(block.getInsts())), removed, empty))

# Hold the trunk wiring as routing blockages
# The router does not judge corner-to-corner spacing against special wires: held
# as special nets, the trunk wiring left 130 corner markers against the signal
# nets (run trunk-escape-1), 12 of them in the 25 um window of run trunk-obs-w,
# where the same wiring held as blockages left none. The trunk nets stay special
# without wires, so the router leaves them alone, and their pins stay in place.
trunk_db = odb.dbDatabase.create()
odb.read_db(trunk_db, arguments.trunk)
trunk_block = trunk_db.getChip().getBlock()
layers = design.getTech().getDB().getTech()
trunk_def = arguments.trunk_def or re.sub(r"\.odb$", "", arguments.trunk) + ".def"
trunk_patches = patches(trunk_def, held)
shapes = 0
patch_count = 0


def block_shape(layer_name, x_min, y_min, x_max, y_max):
    odb.dbObstruction_create(block, layers.findLayer(layer_name), x_min, y_min, x_max, y_max)


for name in names:
    source = trunk_block.findNet(name)
    target = block.findNet(name)
    if source is None or target is None or source.getWire() is None:
        fail("trunk net %s is missing or unrouted" % name)
    if name not in trunk_patches:
        fail("trunk net %s is not in %s" % (name, trunk_def))
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    iterator = odb.dbWirePathItr()
    iterator.begin(source.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                boxes = list(via.getBoxes())
                if not boxes:
                    fail("via %s of %s has no shapes" % (via.getName(), name))
                for box in boxes:
                    block_shape(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            else:
                block_shape(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes += 1
    for layer, x, y, dx1, dy1, dx2, dy2 in trunk_patches[name]:
        x, y = int(x), int(y)
        block_shape(layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2))
        patch_count += 1
    target.setSpecial()
    target.clearGuides()
say("%d trunk nets held as blockages, %d shapes and %d patches" % (len(names), shapes, patch_count))

if arguments.no_route:
    design.writeDef(arguments.output)
    say("wrote %s, not routed" % arguments.output)
    sys.exit(0)

# Route the other nets as the flow does
# The guides of a cut-down design no longer reach its pins, so a window gets a
# global route of its own.
design.evalTclString("set_thread_count %d" % arguments.threads)
design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M6")
if arguments.window:
    if design.evalTclString("catch {global_route -allow_congestion}") != "0":
        fail("global route of the window")
    say("window routed globally")
if design.evalTclString("catch {detailed_route -droute_end_iter %d -output_drc %s -verbose 1}"
                        % (arguments.end_iteration, arguments.drc)) != "0":
    fail("detailed_route stopped")
say("routed")
design.writeDef(arguments.output)
say("wrote %s" % arguments.output)
