#!/usr/bin/env python3
"""Clock trunk pin escapes"""

import argparse
import collections
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import rules_check  # noqa: E402

TOP_LAYER = "M5"
ABOVE_LAYER = "M6"
ABOVE_CLEARANCE = 100
TOP_LENGTH = 96
STRAP_CLEARANCE = 80
END_GAP = 60
TRACK_REACH = 720
SHIFT_REACH = 576


def main():
    parser = argparse.ArgumentParser(description="Give every clock trunk pin a short net of its own up to an M5 stub.")
    parser.add_argument("source", help="global-routed database (5_1_grt.odb)")
    parser.add_argument("target", help="database of the escape nets")
    parser.add_argument("escapes", help="table of escape net, trunk net, pin and stub")
    parser.add_argument("--nets", help="also write the trunk net names here")
    parser.add_argument("--def", dest="def_file", help="also write the whole design as DEF, for trunk_hold.py")
    parser.add_argument("--keep", type=float, default=2.0, help="cells this close to a trunk pin stay, um")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="escape only the pins in this box, in um (a trial)")
    arguments = parser.parse_args()
    start = time.time()

    session = Tech()
    design = Design(session)
    design.readDb(arguments.source)
    block = design.getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    if arguments.def_file:
        odb.write_def(block, arguments.def_file)
        print("trunk_escape: wrote %s" % arguments.def_file)

    # List the trunk nets as the rules check finds them
    trunk, _ = rules_check.clock_nets(block)
    if not trunk:
        print("trunk_escape: FAIL, no trunk nets found")
        return 1
    held = {net.getName() for net in trunk}
    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write("\n".join(sorted(held)) + "\n")
    print("trunk_escape: %d trunk nets, %d pins" % (len(trunk), sum(len(list(net.getITerms())) for net in trunk)))

    # Remove the other signal nets
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in held:
            continue
        odb.dbNet_destroy(net)

    # Take each trunk pin's access point
    design.evalTclString("set_routing_layers -signal M2-M5 -clock M2-M5")
    design.evalTclString("pin_access")
    pins = []
    for net in sorted(trunk, key=lambda item: item.getName()):
        for iterm in net.getITerms():
            access = iterm.getPrefAccessPoints()
            if not access:
                print("trunk_escape: FAIL, no access point on %s" % iterm.getName())
                return 1
            location = odb.Point(*access[0].getPoint())
            iterm.getInst().getTransform().apply(location)
            pins.append((net, iterm, location.x(), location.y()))
    if arguments.window:
        x0, y0, x1, y1 = (int(round(value * dbu)) for value in arguments.window)
        pins = [pin for pin in pins if x0 <= pin[2] <= x1 and y0 <= pin[3] <= y1]
        print("trunk_escape: %d pins in the window" % len(pins))

    # Collect the areas that a stub must clear
    # M5 supply metal and macros keep a stub off its track, and an M6 strap above it
    # would leave the stub no via up to M6.
    top = tech.findLayer(TOP_LAYER)
    blocked = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                else:
                    layers = (sbox.getTechLayer().getName(),)
                box = rules_check.box_of(sbox)
                if TOP_LAYER in layers:
                    blocked.append((box[0] - STRAP_CLEARANCE, box[1] - STRAP_CLEARANCE,
                                    box[2] + STRAP_CLEARANCE, box[3] + STRAP_CLEARANCE))
                elif ABOVE_LAYER in layers:
                    blocked.append((box[0] - ABOVE_CLEARANCE, box[1] - ABOVE_CLEARANCE,
                                    box[2] + ABOVE_CLEARANCE, box[3] + ABOVE_CLEARANCE))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = rules_check.box_of(inst.getBBox())
            blocked.append((box[0] - STRAP_CLEARANCE, box[1] - STRAP_CLEARANCE,
                            box[2] + STRAP_CLEARANCE, box[3] + STRAP_CLEARANCE))
    bucket = 2 * dbu
    grid = collections.defaultdict(list)
    for box in blocked:
        for gx in range(box[0] // bucket, box[2] // bucket + 1):
            for gy in range(box[1] // bucket, box[3] // bucket + 1):
                grid[(gx, gy)].append(box)

    def clear(rect):
        for gx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for gy in range(rect[1] // bucket, rect[3] // bucket + 1):
                for box in grid.get((gx, gy), ()):
                    if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]:
                        return False
        return True

    # Pick a stub on the nearest free M5 track above each pin
    # Stubs on one track keep an end gap. A stub of a net with a non-default rule (double
    # spacing) keeps the tracks beside it free of other nets' stubs, and other stubs may
    # run side by side.
    tracks = block.findTrackGrid(top).getGridX()
    pitch = tracks[1] - tracks[0]
    half_width = top.getWidth() // 2
    taken = collections.defaultdict(list)
    stubs = []

    def conflicts(track, rect, spaced):
        for neighbour in (track - pitch, track, track + pitch):
            for other, other_spaced in taken[neighbour]:
                if neighbour != track and not (spaced or other_spaced):
                    continue
                if rect[1] < other[3] + END_GAP and other[1] - END_GAP < rect[3]:
                    return True
        return False

    for net, iterm, x, y in pins:
        spaced = net.getNonDefaultRule() is not None
        nearest = tracks[0] + round((x - tracks[0]) / pitch) * pitch
        candidates = sorted((abs(track - x) + abs(shift), track, shift)
                            for track in range(nearest - TRACK_REACH // pitch * pitch, nearest + TRACK_REACH // pitch * pitch + 1, pitch)
                            for shift in range(-SHIFT_REACH, SHIFT_REACH + 1, TOP_LENGTH // 2))
        chosen = None
        for _, track, shift in candidates:
            rect = (track - half_width, y + shift - TOP_LENGTH // 2, track + half_width, y + shift + TOP_LENGTH // 2)
            if clear(rect) and not conflicts(track, rect, spaced):
                chosen = rect
                break
        if chosen is None:
            print("trunk_escape: FAIL, no free M5 stub near %s at (%.3f, %.3f)" % (iterm.getName(), x / dbu, y / dbu))
            return 1
        taken[chosen[0] + half_width].append((chosen, spaced))
        stubs.append((net, iterm, chosen))

    # Give each pin its own net, from the cell pin to a fixed M5 stub
    with open(arguments.escapes, "w") as table:
        for index, (net, iterm, rect) in enumerate(stubs):
            name = "trunk_escape_%d" % index
            escape = odb.dbNet_create(block, name)
            escape.setSigType("SIGNAL")
            if net.getNonDefaultRule() is not None:
                escape.setNonDefaultRule(net.getNonDefaultRule())
            iterm.disconnect()
            iterm.connect(escape)
            bterm = odb.dbBTerm_create(escape, name)
            bterm.setIoType("INOUT")
            bpin = odb.dbBPin_create(bterm)
            odb.dbBox_create(bpin, top, *rect)
            bpin.setPlacementStatus("FIRM")
            table.write("%s %s %s %s %d %d %d %d\n" % (name, net.getName(), iterm.getInst().getName(),
                                                       iterm.getMTerm().getName(), *rect))
    print("trunk_escape: %d escape nets, stubs on %d M5 tracks" % (len(stubs), sum(1 for track in taken.values() if track)))

    # Remove the trunk nets, so that only the escapes are routed
    for net in trunk:
        odb.dbNet_destroy(net)

    # Remove the cells away from every trunk pin
    keep = int(round(arguments.keep * dbu))
    near = collections.defaultdict(list)
    for _, _, rect in stubs:
        for gx in range((rect[0] - keep) // bucket, (rect[2] + keep) // bucket + 1):
            for gy in range((rect[1] - keep) // bucket, (rect[3] + keep) // bucket + 1):
                near[(gx, gy)].append(rect)
    removed = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().isBlock():
            continue
        box = rules_check.box_of(inst.getBBox())
        if any(box[0] < rect[2] + keep and rect[0] - keep < box[2] and box[1] < rect[3] + keep and rect[1] - keep < box[3]
               for gx in range(box[0] // bucket, box[2] // bucket + 1)
               for gy in range(box[1] // bucket, box[3] // bucket + 1) for rect in near.get((gx, gy), ())):
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getName().startswith("trunk_escape_")
               for iterm in inst.getITerms()):
            continue
        odb.dbInst_destroy(inst)
        removed += 1
    print("trunk_escape: %d cells removed, %d kept" % (removed, len(list(block.getInsts()))))

    odb.write_db(block.getDataBase(), arguments.target)
    print("trunk_escape: wrote %s in %.0f s" % (arguments.target, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
