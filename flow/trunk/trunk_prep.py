#!/usr/bin/env python3
"""Clock trunk routing database"""

import argparse
import collections
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import rules_check  # noqa: E402

CLOSED_LAYERS = ("M2", "M3", "M4")


def main():
    parser = argparse.ArgumentParser(description="Keep the clock trunk nets alone, with M2 to M4 open only at their pins.")
    parser.add_argument("source", help="global-routed database (5_1_grt.odb)")
    parser.add_argument("target", help="database to route the trunk nets in")
    parser.add_argument("nets", help="file for the trunk net names")
    parser.add_argument("--window", type=float, default=0.6, help="margin around each trunk pin, um")
    parser.add_argument("--access", type=float,
                        help="open only a square of this half-size around each pin's access point, um")
    parser.add_argument("--keep", type=float, default=0.5, help="cells this close to a window stay, um")
    parser.add_argument("--def", dest="def_file", help="also write the whole design as DEF, for trunk_hold.py")
    arguments = parser.parse_args()
    start = time.time()

    session = Tech()
    design = Design(session)
    design.readDb(arguments.source)
    database = session.getDB()
    block = database.getChip().getBlock()
    tech = database.getTech()
    if arguments.def_file:
        odb.write_def(block, arguments.def_file)
        print("trunk_prep: wrote %s" % arguments.def_file)
    dbu = block.getDbUnitsPerMicron()
    margin = int(round(arguments.window * dbu))
    keep = int(round(arguments.keep * dbu))

    # List the trunk nets as the rules check finds them
    trunk, _ = rules_check.clock_nets(block)
    names = sorted(net.getName() for net in trunk)
    if not names:
        print("trunk_prep: FAIL, no trunk nets found from %s" % " and ".join(rules_check.CLOCK_PORTS))
        return 1
    with open(arguments.nets, "w") as out:
        out.write("\n".join(names) + "\n")
    held = set(names)
    print("trunk_prep: %d trunk nets" % len(names))

    # Remove the other signal nets
    removed = 0
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in held:
            continue
        odb.dbNet_destroy(net)
        removed += 1
    print("trunk_prep: %d other signal nets removed" % removed)

    # Open a window around each trunk pin
    windows = []
    if arguments.access is None:
        for net in trunk:
            for box in rules_check.net_pin_boxes(net):
                windows.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
        print("trunk_prep: %d pin windows, %.2f um margin" % (len(windows), arguments.window))
    else:
        # Open only a via-stack footprint at each access point
        # Whole-pin windows of neighbouring trunk pins merge into corridors longer than the
        # pin access distance. The router's own access point of each pin comes from a pin
        # access run on the trunk nets alone, with every cell still in place. Ports keep a
        # pin window.
        half = int(round(arguments.access * dbu))
        design.evalTclString("set_routing_layers -signal M2-M6 -clock M5-M6")
        design.evalTclString("pin_access")
        points = 0
        for net in trunk:
            for iterm in net.getITerms():
                access = iterm.getPrefAccessPoints()
                if not access:
                    print("trunk_prep: FAIL, no access point on %s" % iterm.getName())
                    return 1
                transform = iterm.getInst().getTransform()
                for point in access:
                    location = odb.Point(*point.getPoint())
                    transform.apply(location)
                    windows.append((location.x() - half, location.y() - half, location.x() + half, location.y() + half))
                    points += 1
            for bterm in net.getBTerms():
                box = rules_check.box_of(bterm.getBBox())
                windows.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
        print("trunk_prep: %d access-point windows of %.2f um half-size, %d port windows of %.2f um margin"
              % (points, arguments.access, len(windows) - points, arguments.window))

    # Remove the cells clear of every window
    # Standard cells hold shapes on M1 and M2 only, and M2 to M4 are closed outside
    # the windows, so a cell away from them cannot meet a trunk wire. Macros stay.
    bucket = 5 * dbu
    grid = collections.defaultdict(list)
    for window in windows:
        for gx in range((window[0] - keep) // bucket, (window[2] + keep) // bucket + 1):
            for gy in range((window[1] - keep) // bucket, (window[3] + keep) // bucket + 1):
                grid[(gx, gy)].append(window)
    removed = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().isBlock():
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getName() in held for iterm in inst.getITerms()):
            continue
        box = rules_check.box_of(inst.getBBox())
        cells = [(gx, gy) for gx in range(box[0] // bucket, box[2] // bucket + 1)
                 for gy in range(box[1] // bucket, box[3] // bucket + 1)]
        if any(box[0] < w[2] + keep and w[0] - keep < box[2] and box[1] < w[3] + keep and w[1] - keep < box[3]
               for cell in cells for w in grid.get(cell, ())):
            continue
        odb.dbInst_destroy(inst)
        removed += 1
    print("trunk_prep: %d cells removed, %d kept" % (removed, len(list(block.getInsts()))))

    # Cover the die outside the windows, one strip a band of rows
    die = rules_check.box_of(block.getDieArea())
    clipped = [(w[0], max(w[1], die[1]), w[2], min(w[3], die[3])) for w in windows]
    starts = collections.defaultdict(list)
    for index, window in enumerate(clipped):
        starts[window[1]].append(index)
    edges = sorted({die[1], die[3]} | {w[1] for w in clipped} | {w[3] for w in clipped})
    active = set()
    strips = []
    for low, high in zip(edges, edges[1:]):
        active.update(starts.get(low, ()))
        active = {index for index in active if clipped[index][3] > low}
        x = die[0]
        for left, right in sorted((clipped[index][0], clipped[index][2]) for index in active):
            if left > x:
                strips.append((x, low, min(left, die[2]), high))
            x = max(x, right)
        if x < die[2]:
            strips.append((x, low, die[2], high))

    # Merge strips that continue one another upwards
    rects = []
    open_tops = {}
    for strip in strips:
        index = open_tops.pop((strip[0], strip[2], strip[1]), None)
        if index is None:
            rects.append(strip)
            index = len(rects) - 1
        else:
            rects[index] = (rects[index][0], rects[index][1], rects[index][2], strip[3])
        open_tops[(strip[0], strip[2], strip[3])] = index
    for name in CLOSED_LAYERS:
        layer = tech.findLayer(name)
        for rect in rects:
            odb.dbObstruction_create(block, layer, *rect)
    print("trunk_prep: %d obstructions on each of %s" % (len(rects), ", ".join(CLOSED_LAYERS)))

    odb.write_db(database, arguments.target)
    print("trunk_prep: wrote %s in %.0f s" % (arguments.target, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
