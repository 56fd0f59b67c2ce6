#!/usr/bin/env python3
"""SLVT share"""

import argparse
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
LIMIT_PCT = 28.0


def default_odb():
    results = os.path.join(ROOT, "build", "flow", "results", "asap7", "rdoq", os.environ.get("FLOW_VARIANT", "base"))
    for stage in STAGES:
        if os.path.exists(os.path.join(results, stage)):
            return os.path.join(results, stage)
    return os.path.join(results, STAGES[0])


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances on a database.")
    parser.add_argument("odb", nargs="?", default=None)
    arguments = parser.parse_args()
    path = arguments.odb or default_odb()
    print("slvt: reading %s" % path)
    if not os.path.exists(path):
        print("slvt: FAIL, no database at %s" % path)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    # Count by threshold voltage
    # Fillers, taps and decaps have no signal pin and no leakage path of note, so the share
    # is judged over the other instances. Counting them would only lower it.
    total = 0
    logic = 0
    slvt = 0
    slvt_fill = 0
    by_suffix = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        total += 1
        suffix = name.rsplit("_", 1)[-1] if "_ASAP7_" in name else "macro"
        if signal_pins(master) == 0:
            if name.endswith("_SL"):
                slvt_fill += 1
            continue
        logic += 1
        by_suffix[suffix] = by_suffix.get(suffix, 0) + 1
        if name.endswith("_SL"):
            slvt += 1
    if logic == 0:
        print("slvt: FAIL, the database has no instances")
        return 1
    for suffix, count in sorted(by_suffix.items()):
        print("  %-6s %7d  %5.2f%%" % (suffix, count, 100.0 * count / logic))
    share = 100.0 * slvt / logic
    print("  note  %d instances in all, %d without a signal pin; with those, SLVT is %.2f%%"
          % (total, total - logic, 100.0 * (slvt + slvt_fill) / total))
    passed = share <= LIMIT_PCT
    print("  %s  SLVT %d of %d instances, %.2f%% (at most %.0f%%)"
          % ("ok  " if passed else "MISS", slvt, logic, share, LIMIT_PCT))
    print("slvt: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
