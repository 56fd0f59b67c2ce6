#!/usr/bin/env python3
"""Manufacturability rules check"""

import argparse
import math
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
BAND_TRACKS = 16
BAND_PERIOD_TRACKS = 64
TRUNK_LAYERS = ("M5", "M6")
LOW_LAYERS = ("M1", "M2", "M3", "M4")
# Pin access: a trunk wire on M1 to M4 must lie wholly within this distance of one of its net's pins.
PIN_ACCESS_UM = 1.0
CLOCK_PORTS = ("clk", "pclk")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")

lines = []
misses = []


def say(text):
    print(text)
    lines.append(text)


def check(condition, message):
    say(("  ok    " if condition else "  MISS  ") + message)
    if not condition:
        misses.append(message)
    return condition


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def default_odb():
    results = os.path.join(ROOT, "build", "flow", "results", "asap7", "rdoq", os.environ.get("FLOW_VARIANT", "base"))
    for stage in STAGES:
        if os.path.exists(os.path.join(results, stage)):
            return os.path.join(results, stage)
    return os.path.join(results, STAGES[0])


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def wire_shapes(wire):
    # Yield (layer names, box) for every segment of a routed net, and for each metal
    # layer of its vias
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                yield {shape.getTechLayer().getName()}, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                yield {layer.getName()}, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def special_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                names = {sbox.getTechLayer().getName()}
            yield names, box_of(sbox)


def farthest_distance(box, pin):
    # Distance from the pin box to the farthest corner of the shape
    far = 0.0
    for x in (box[0], box[2]):
        for y in (box[1], box[3]):
            dx = max(pin[0] - x, 0, x - pin[2])
            dy = max(pin[1] - y, 0, y - pin[3])
            far = max(far, math.hypot(dx, dy))
    return far


def m7_bands(block):
    m7 = block.getTech().findLayer("M7")
    die = box_of(block.getDieArea())
    tracks = block.findTrackGrid(m7).getGridX()
    pitch = tracks[1] - tracks[0]
    bands = []
    for first in range(0, len(tracks), BAND_PERIOD_TRACKS):
        last = min(first + BAND_TRACKS - 1, len(tracks) - 1)
        bands.append((max(die[0], tracks[first] - pitch // 2), tracks[last] + pitch // 2))
    return bands, pitch, len(tracks)


def clock_nets(block):
    # Walk from each clock port through buffers, inverters and clock gates
    trunk = {}
    leaf = {}
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            continue
        pending = [bterm.getNet()]
        while pending:
            net = pending.pop()
            if net.getName() in trunk or net.getName() in leaf:
                continue
            feeds_tree = False
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if TREE_CELL.match(master):
                    output = iterm.getInst().findITerm("Y")
                elif master.startswith("ICG") and pin == "CLK":
                    output = iterm.getInst().findITerm("GCLK")
                else:
                    continue
                # Dummy loads that balance a leaf net drive nothing, and do not make it a trunk.
                if output is None or output.getNet() is None:
                    continue
                if not any(load.isInputSignal() for load in output.getNet().getITerms()):
                    continue
                feeds_tree = True
                pending.append(output.getNet())
            (trunk if feeds_tree else leaf)[net.getName()] = net
    return list(trunk.values()), list(leaf.values())


def net_pin_boxes(net):
    boxes = [box_of(iterm.getBBox()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes.append(box_of(bterm.getBBox()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Check the routed rdoq against the manufacturability rules.")
    parser.add_argument("odb", nargs="?", default=None, help="routed database")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "checks", "rules", "rules_report.rst"))
    arguments = parser.parse_args()
    path = os.path.abspath(arguments.odb or default_odb())
    say("rules: reading %s" % path)
    if not os.path.exists(path):
        say("rules: FAIL, no database at %s" % path)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = list(block.getNets())
    routed = [net for net in nets if net.getWire() is not None]
    say("rules: %d nets, %d with routed wires" % (len(nets), len(routed)))
    wires_present = check(len(routed) > 0, "the database has routed signal wires, so the wire rules can be judged")

    # Reserved M7 tracks
    say("Reserved M7 tracks")
    bands, pitch, track_count = m7_bands(block)
    say("  note  %d bands of %d tracks in every %d, M7 pitch %.3f um, %d tracks from the west edge"
        % (len(bands), BAND_TRACKS, BAND_PERIOD_TRACKS, pitch / dbu, track_count))
    if wires_present:
        hits = {}
        for net in nets:
            shapes = list(special_shapes(net))
            if net.getWire() is not None:
                shapes += list(wire_shapes(net.getWire()))
            for names, box in shapes:
                if "M7" not in names:
                    continue
                if any(box[0] < band[1] and band[0] < box[2] for band in bands):
                    hits.setdefault(net.getName(), []).append(box)
        for name in sorted(hits)[:10]:
            box = hits[name][0]
            say("        %s: %d shapes, first at %.3f %.3f" % (name, len(hits[name]), box[0] / dbu, box[1] / dbu))
        check(not hits, "no wire or via on M7 in a reserved band (%d shapes on %d nets)"
              % (sum(len(boxes) for boxes in hits.values()), len(hits)))
    else:
        check(False, "reserved M7 tracks not judged: no routed wires")

    # Clock trunks
    say("Clock trunks")
    trunk, leaf = clock_nets(block)
    say("  note  %d trunk nets (feeding a buffer, inverter or clock gate) and %d leaf nets from %s"
        % (len(trunk), len(leaf), " and ".join(CLOCK_PORTS)))
    say("  note  pin access allowance %.2f um: an M1 to M4 trunk wire or via must lie within it of a pin of its net"
        % PIN_ACCESS_UM)
    if wires_present:
        allowance = PIN_ACCESS_UM * dbu
        lengths = {}
        low_shapes = 0
        far = []
        high = set()
        unrouted = []
        for net in trunk:
            if net.getWire() is None:
                unrouted.append(net.getName())
                continue
            pins = net_pin_boxes(net)
            for names, box in wire_shapes(net.getWire()):
                layer = next(iter(names))
                lengths[layer] = lengths.get(layer, 0) + max(box[2] - box[0], box[3] - box[1])
                if layer not in LOW_LAYERS + TRUNK_LAYERS:
                    high.add(net.getName())
                if layer not in LOW_LAYERS:
                    continue
                low_shapes += 1
                distance = min(farthest_distance(box, pin) for pin in pins) if pins else float("inf")
                if distance > allowance:
                    far.append((distance, net.getName(), layer, box))
        total = sum(lengths.values()) or 1
        for layer in sorted(lengths):
            say("        %s %9.1f um  %5.1f%%" % (layer, lengths[layer] / dbu, 100.0 * lengths[layer] / total))
        far.sort(reverse=True)
        for distance, name, layer, box in far[:10]:
            say("        %s on %s, %.2f um from its nearest pin, at %.3f %.3f"
                % (name, layer, distance / dbu, box[0] / dbu, box[1] / dbu))
        check(not unrouted, "every trunk net is routed (%d not%s)"
              % (len(unrouted), ", first " + unrouted[0] if unrouted else ""))
        check(not far, "no trunk wire below M5 beyond pin access (%d of %d M1 to M4 shapes beyond %.2f um)"
              % (len(far), low_shapes, PIN_ACCESS_UM))
        check(not high, "no trunk wire above M6 (%d nets%s)"
              % (len(high), ", first " + sorted(high)[0] if high else ""))
    else:
        check(False, "clock trunk layers not judged: no routed wires")

    # Padding
    # The method of the floorplan check: neighbours in each row, from the placed boxes. Fill
    # and decap cells stand in padding by design, so they do not count as neighbours.
    say("Padding")
    site = block.getRows()[0].getSite().getWidth()
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        box = box_of(inst.getBBox())
        rows.setdefault(box[1], []).append((box[0], box[2], inst))
    tight = []
    count = 0
    for row in rows.values():
        row.sort(key=lambda item: item[0])
        for index, (left, right, inst) in enumerate(row):
            if signal_pins(inst.getMaster()) < 6:
                continue
            count += 1
            if index > 0 and left - row[index - 1][1] < site:
                tight.append((inst.getName(), row[index - 1][2].getName()))
            elif index + 1 < len(row) and row[index + 1][0] - right < site:
                tight.append((inst.getName(), row[index + 1][2].getName()))
    for name, neighbour in tight[:10]:
        say("        %s against %s" % (name, neighbour))
    check(count > 0 and not tight, "%d cells with six or more signal pins keep a free site on each side (%d do not)"
          % (count, len(tight)))

    verdict = "PASS" if not misses else "FAIL"
    say("rules: %s, %d misses" % (verdict, len(misses)))
    write_report(arguments.report, path, verdict)
    return 0 if not misses else 1


def write_report(report, path, verdict):
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as text:
        title = "Manufacturability rules report"
        text.write("..\n   Generated by scripts/rules_check.py; do not edit\n\n")
        text.write("%s\n%s\n\n" % (title, "=" * len(title)))
        text.write("Database ``%s``, verdict %s.\n\n::\n\n" % (os.path.relpath(path, ROOT), verdict))
        for line in lines:
            text.write("  %s\n" % line)
    print("rules: report written to %s" % report)


if __name__ == "__main__":
    sys.exit(main())
