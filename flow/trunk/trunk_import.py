#!/usr/bin/env python3
"""Routed database from a spliced DEF"""

import argparse
import sys

import odb
from openroad import Design, Tech

KINDS = (odb.dbStringProperty, odb.dbBoolProperty, odb.dbIntProperty, odb.dbDoubleProperty)

parser = argparse.ArgumentParser(description="Load a routed DEF into a database with the block properties and supply rules of the source.")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--source", required=True, help="database that the DEF came from (5_1_grt.odb)")
parser.add_argument("--output", required=True)
parser.add_argument("--antenna-report", help="run the antenna check and write its report here")
parser.add_argument("--routed", action="store_true", help="fail unless every net is routed")
arguments = parser.parse_args()

tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()

# Copy the block properties, which DEF does not carry
source_db = odb.dbDatabase.create()
odb.read_db(source_db, arguments.source)
source = source_db.getChip().getBlock()
copied = 0
for prop in odb.dbProperty.getProperties(source):
    for kind in KINDS:
        found = kind.find(source, prop.getName())
        if found is not None:
            kind.create(block, prop.getName(), found.getValue())
            copied += 1
            break
    else:
        print("trunk_import: FAIL, property %s of unknown kind" % prop.getName())
        sys.exit(1)
print("trunk_import: %d block properties copied" % copied)

# Copy the supply connection rules, which later stages apply to the cells they add
rules = 0
for rule in source.getGlobalConnects():
    net = block.findNet(rule.getNet().getName())
    if net is None or rule.getRegion() is not None:
        print("trunk_import: FAIL, supply rule for %s not copied" % rule.getNet().getName())
        sys.exit(1)
    odb.dbGlobalConnect.create(net, None, rule.getInstPattern(), rule.getPinPattern())
    rules += 1
if rules == 0:
    print("trunk_import: FAIL, %s has no supply connection rules" % arguments.source)
    sys.exit(1)
print("trunk_import: %d supply connection rules copied" % rules)

# Check the wiring as the flow's route stage does
if arguments.antenna_report:
    design.evalTclString("check_antennas -report_file %s" % arguments.antenna_report)
if arguments.routed and design.evalTclString("design_is_routed") != "1":
    print("trunk_import: FAIL, the design has unrouted nets")
    sys.exit(1)

odb.write_db(block.getDataBase(), arguments.output)
print("trunk_import: wrote %s" % arguments.output)
