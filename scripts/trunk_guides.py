#!/usr/bin/env python3
"""Clock trunk layers against the global-route guides

A diagnostic, not a check: it reads a database that holds the global-route guides
(5_1_grt.odb, or 5_2_route.odb, which keeps them beside the routed wires) and
reports, for the clock trunk nets of the rules check:
- the guides on M1 to M4 that span more than GUIDE_SPAN_UM, that is, routes that
  global routing itself laid below M5 (pin access stacks span one gcell);
- with routed wires present, each trunk shape on M1 to M4 that the rules check
  counts (beyond its pin access allowance), and whether a guide of its layer holds
  it, so that the router's own detours are told from the global route's layers;
- the trunk nets with wires on M7, and whether a guide on M7 led them there.
Usage: openroad -python -exit scripts/trunk_guides.py DATABASE
"""

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rules_check  # noqa: E402

GUIDE_SPAN_UM = 3.0


def inside(box, boxes):
    return any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in boxes)


def main():
    if len(sys.argv) != 2:
        print("usage: trunk_guides.py DATABASE")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    trunk, _ = rules_check.clock_nets(block)
    long_guides = collections.Counter()
    long_guide_nets = set()
    guided_nets = 0
    shapes = collections.Counter()
    held = collections.Counter()
    m7_nets = set()
    m7_guided = set()
    for net in trunk:
        guides = collections.defaultdict(list)
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            box = rules_check.box_of(guide.getBox())
            guides[layer].append(box)
            if layer in rules_check.LOW_LAYERS and max(box[2] - box[0], box[3] - box[1]) > GUIDE_SPAN_UM * dbu:
                long_guides[layer] += 1
                long_guide_nets.add(net.getName())
        if guides:
            guided_nets += 1
        wire = net.getWire()
        if wire is None:
            continue
        pins = rules_check.net_pin_boxes(net)
        for layers, box in rules_check.wire_shapes(wire):
            layer = next(iter(layers))
            if layer == "M7":
                m7_nets.add(net.getName())
                if guides["M7"]:
                    m7_guided.add(net.getName())
            if layer not in rules_check.LOW_LAYERS:
                continue
            if min(rules_check.farthest_distance(box, pin) for pin in pins) <= rules_check.PIN_ACCESS_UM * dbu:
                continue
            shapes[layer] += 1
            if inside(box, guides[layer]):
                held[layer] += 1
    print("trunk_guides: %s" % sys.argv[1])
    print("  %d trunk nets, %d with guides" % (len(trunk), guided_nets))
    if guided_nets == 0:
        print("  FAIL  the database holds no guides for the trunk nets")
        return 1
    print("  guides on M1 to M4 longer than %.1f um: %d on %d nets (%s)" % (
        GUIDE_SPAN_UM, sum(long_guides.values()), len(long_guide_nets),
        ", ".join("%s %d" % item for item in sorted(long_guides.items())) or "none"))
    print("  trunk shapes on M1 to M4 beyond pin access: %d (%s)" % (
        sum(shapes.values()), ", ".join("%s %d" % item for item in sorted(shapes.items())) or "none"))
    print("    of which inside a guide of their layer: %d (%s)" % (
        sum(held.values()), ", ".join("%s %d" % item for item in sorted(held.items())) or "none"))
    print("  trunk nets with wires on M7: %d, of which with an M7 guide: %d" % (len(m7_nets), len(m7_guided)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
