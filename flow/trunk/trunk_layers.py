#!/usr/bin/env python3
"""Clock trunk layer figures"""

import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import rules_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Judge the trunk nets' wires by the rules check's layer rules.")
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--nets", help="trunk net names, one a line; by default the rules check's own walk")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print("trunk_layers: reading %s" % arguments.odb)
    if arguments.nets:
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
    else:
        names = sorted(net.getName() for net in rules_check.clock_nets(block)[0])
    if not names:
        print("trunk_layers: FAIL, no trunk nets")
        return 1

    # Collect the shapes of each trunk net, special wires included
    lengths = collections.Counter()
    far = collections.Counter()
    low = 0
    high = set()
    missing = []
    unrouted = []
    special = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            missing.append(name)
            continue
        shapes = list(rules_check.wire_shapes(net.getWire())) if net.getWire() is not None else []
        held = list(rules_check.special_shapes(net))
        if held:
            special += 1
            shapes += held
        if not shapes:
            unrouted.append(name)
            continue
        pins = rules_check.net_pin_boxes(net)
        for layers, box in shapes:
            for layer in layers:
                lengths[layer] += max(box[2] - box[0], box[3] - box[1])
                if layer not in rules_check.LOW_LAYERS + rules_check.TRUNK_LAYERS:
                    high.add(name)
                if layer not in rules_check.LOW_LAYERS:
                    continue
                low += 1
                if not pins or min(rules_check.farthest_distance(box, pin) for pin in pins) > rules_check.PIN_ACCESS_UM * dbu:
                    far[layer] += 1

    # Report
    print("  %d trunk nets, %d missing, %d unrouted, %d held as special nets"
          % (len(names), len(missing), len(unrouted), special))
    total = sum(lengths.values()) or 1
    for layer in sorted(lengths):
        print("  %-3s %10.1f um %5.1f%%" % (layer, lengths[layer] / dbu, 100.0 * lengths[layer] / total))
    print("  shapes on M1 to M4 beyond pin access: %d of %d (%s)"
          % (sum(far.values()), low, ", ".join("%s %d" % item for item in sorted(far.items())) or "none"))
    print("  nets with wires above M6: %d%s" % (len(high), ", first " + sorted(high)[0] if high else ""))
    failed = missing or unrouted or far or high
    print("trunk_layers: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
