#!/usr/bin/env python3
"""Extracted connectivity of routed nets"""

import argparse
import collections
import os
import sys

import odb
from openroad import Design, Tech


def cut_pins(spef):
    # Yield (net, pins cut off, pins) for each net whose pins are not all reached
    # from its driver through the resistors
    names = {}
    state = "head"
    net = None
    for line in open(spef):
        if state == "head":
            if line.startswith("*NAME_MAP"):
                state = "map"
            continue
        if state == "map" and not line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
            continue
        state = "body"
        if line.startswith("*D_NET"):
            net = line.split()[1]
            pins = []
            driver = None
            edges = collections.defaultdict(set)
            section = None
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.strip()
        elif line.startswith("*END"):
            if driver is not None and len(pins) > 1:
                reached = {driver}
                stack = [driver]
                while stack:
                    for node in edges[stack.pop()]:
                        if node not in reached:
                            reached.add(node)
                            stack.append(node)
                missing = [pin for pin in pins if pin not in reached]
                if missing:
                    yield names.get(net, net), len(missing), len(pins)
            section = None
        elif section == "*CONN" and line.startswith(("*I", "*P")):
            fields = line.split()
            pins.append(fields[1])
            if fields[2] == "O":
                driver = fields[1]
        elif section == "*RES":
            fields = line.split()
            if len(fields) >= 4:
                edges[fields[1]].add(fields[2])
                edges[fields[2]].add(fields[1])


def main():
    parser = argparse.ArgumentParser(description="Extract a routed database and fail on a net whose pins the wiring does not join.")
    parser.add_argument("odb")
    parser.add_argument("spef", help="SPEF to write")
    arguments = parser.parse_args()

    rules = os.environ.get("RCX_RULES")
    if not rules or not os.path.exists(rules):
        print("trunk_connected: FAIL, no extraction rules in RCX_RULES")
        return 1
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString("extract_parasitics -ext_model_file %s" % rules)
    design.evalTclString("write_spef %s" % arguments.spef)
    routed = sum(1 for net in design.getBlock().getNets() if net.getWire() is not None)

    cut = sorted(cut_pins(arguments.spef), key=lambda item: -item[1])
    print("trunk_connected: %d routed nets extracted, %d with pins cut off from their driver (%d pins)"
          % (routed, len(cut), sum(item[1] for item in cut)))
    for name, missing, pins in cut[:10]:
        print("  %s: %d of %d pins" % (name, missing, pins))
    print("trunk_connected: %s" % ("FAIL" if cut or routed == 0 else "PASS"))
    return 1 if cut or routed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
