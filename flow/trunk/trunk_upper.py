#!/usr/bin/env python3
"""Clock trunk route on M5 and M6"""

import argparse
import collections
import os
import sys
import time

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import rules_check  # noqa: E402

TOP_LAYER = "M5"


def main():
    parser = argparse.ArgumentParser(description="Make a database of the trunk nets alone, with their escapes' M5 metal as pins.")
    parser.add_argument("source", help="global-routed database (5_1_grt.odb)")
    parser.add_argument("escapes", help="routed escape database from trunk_escape_route.tcl")
    parser.add_argument("table", help="escape table from trunk_escape.py")
    parser.add_argument("target", help="database to route the trunk nets in")
    arguments = parser.parse_args()
    start = time.time()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.source)
    block = database.getChip().getBlock()
    top = database.getTech().findLayer(TOP_LAYER)
    escape_database = odb.dbDatabase.create()
    odb.read_db(escape_database, arguments.escapes)
    escape_block = escape_database.getChip().getBlock()

    # Collect each escape's M5 metal, its stub included
    pins = collections.defaultdict(list)
    for line in open(arguments.table):
        name, net_name, _, _, *stub = line.split()
        escape = escape_block.findNet(name)
        if escape is None or escape.getWire() is None:
            print("trunk_upper: FAIL, escape %s is missing or unrouted" % name)
            return 1
        boxes = [tuple(int(value) for value in stub)]
        boxes += [box for layers, box in rules_check.wire_shapes(escape.getWire()) if TOP_LAYER in layers]
        pins[net_name].append((name, boxes))
    print("trunk_upper: %d escapes on %d trunk nets" % (sum(len(item) for item in pins.values()), len(pins)))

    # Keep the trunk nets alone, without cells
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in pins:
            continue
        odb.dbNet_destroy(net)
    for inst in list(block.getInsts()):
        if not inst.getMaster().isBlock():
            odb.dbInst_destroy(inst)

    # Give each trunk net its escapes' M5 metal as fixed pins
    for net_name, escapes in pins.items():
        net = block.findNet(net_name)
        if net is None:
            print("trunk_upper: FAIL, trunk net %s is not in %s" % (net_name, arguments.source))
            return 1
        net.clearGuides()
        for name, boxes in escapes:
            bterm = odb.dbBTerm_create(net, name)
            bterm.setIoType("INOUT")
            bpin = odb.dbBPin_create(bterm)
            for box in boxes:
                odb.dbBox_create(bpin, top, *box)
            bpin.setPlacementStatus("FIRM")
    print("trunk_upper: %d nets, %d cells kept" % (len(list(block.getNets())), len(list(block.getInsts()))))

    odb.write_db(database, arguments.target)
    print("trunk_upper: wrote %s in %.0f s" % (arguments.target, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
