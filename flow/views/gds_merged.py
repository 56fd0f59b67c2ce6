#!/usr/bin/env python3
"""Merged GDS check"""

import re
import sys

import klayout.db as kdb

# Macros whose kit GDS is an empty stub, as GDS_ALLOW_EMPTY allows in the flow
EMPTY_ALLOWED = re.compile(r"^fake")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def netlist_masters(path):
    masters = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def main():
    gds_path, netlist_path = sys.argv[1:3]
    print("gds: reading %s" % gds_path)
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    print("gds: %d cells, top %s" % (layout.cells(), " ".join(tops)))
    failures = []
    if tops != ["rdoq"]:
        failures.append("the top cell is %s, not rdoq alone" % " ".join(tops))

    # Every master that the layout places must carry its own layout
    masters = netlist_masters(netlist_path)
    print("gds: %d masters in %s" % (len(masters), netlist_path))
    empty_allowed = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            failures.append("%s has no cell in the GDS" % name)
        elif cell.bbox().empty():
            if EMPTY_ALLOWED.match(name):
                empty_allowed.append(name)
            else:
                failures.append("%s is an empty cell" % name)
    for name in empty_allowed:
        print("gds: note: %s is empty in the kit's GDS, as in the flow" % name)
    for failure in failures[:20]:
        print("gds: %s" % failure)
    if failures:
        print("gds: FAIL, %d problems" % len(failures))
        return 1
    print("gds: PASS, every master is merged (%d with layout, %d empty macro stubs)"
          % (len(masters) - len(empty_allowed), len(empty_allowed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
