#!/usr/bin/env python3
"""Trunk wiring splice"""

import argparse
import re
import sys

SECTION = re.compile(r"^(VIAS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;\s*$")


def read_sections(lines):
    # Map each section name to its header line index and its entries
    sections = {}
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        header = index
        entries = []
        index += 1
        while not lines[index].startswith("END %s" % name):
            if not lines[index].lstrip().startswith("- "):
                raise SystemExit("trunk_splice: FAIL, unparsed line %d in %s: %s" % (index + 1, name, lines[index][:80]))
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries.append((lines[first].split()[1], lines[first:index + 1]))
            index += 1
        sections[name] = (header, index, entries)
        index += 1
    return sections


def main():
    parser = argparse.ArgumentParser(description="Put the trunk nets' regular wiring into a routed DEF.")
    parser.add_argument("routed", help="DEF routed with the trunk nets held as special nets")
    parser.add_argument("trunk", help="DEF that holds the trunk nets' own routing")
    parser.add_argument("nets", help="trunk net names, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    wanted = set(names)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    trunk_lines = open(arguments.trunk).read().splitlines(keepends=True)
    print("trunk_splice: %d trunk nets from %s into %s" % (len(names), arguments.trunk, arguments.routed))

    # Take the trunk entries and their vias
    trunk = read_sections(trunk_lines)
    wiring = {name: body for name, body in trunk["NETS"][2] if name in wanted}
    missing = [name for name in names if name not in wiring]
    bare = [name for name in wiring if not any("+ ROUTED" in line or "+ FIXED" in line for line in wiring[name])]
    if missing or bare:
        print("trunk_splice: FAIL, %d trunk nets missing and %d without routing in %s (first %s)"
              % (len(missing), len(bare), arguments.trunk, (missing + bare)[0]))
        return 1
    trunk_vias = trunk["VIAS"][2] if "VIAS" in trunk else []

    # Rebuild the routed DEF around the three sections
    sections = read_sections(routed)
    if "NETS" not in sections or "SPECIALNETS" not in sections:
        print("trunk_splice: FAIL, %s lacks a NETS or SPECIALNETS section" % arguments.routed)
        return 1
    special = [(name, body) for name, body in sections["SPECIALNETS"][2] if name not in wanted]
    held = len(sections["SPECIALNETS"][2]) - len(special)
    nets = []
    replaced = 0
    for name, body in sections["NETS"][2]:
        if name in wanted:
            replaced += 1
            continue
        nets.append((name, body))
    nets += [(name, wiring[name]) for name in names]
    vias = sections["VIAS"][2] if "VIAS" in sections else []
    known = {name for name, _ in vias}
    added_vias = [(name, body) for name, body in trunk_vias if name not in known]
    vias = vias + added_vias

    # Take the design's own blockages back
    # The held route added the trunk wiring as blockages.
    replacement = {"VIAS": vias, "SPECIALNETS": special, "NETS": nets}
    if "BLOCKAGES" in sections:
        if "BLOCKAGES" not in trunk:
            print("trunk_splice: FAIL, %s has blockages and %s has none" % (arguments.routed, arguments.trunk))
            return 1
        replacement["BLOCKAGES"] = trunk["BLOCKAGES"][2]
        print("trunk_splice: %d blockages replaced by the design's %d"
              % (len(sections["BLOCKAGES"][2]), len(trunk["BLOCKAGES"][2])))
    output = []
    index = 0
    order = sorted((header, end, name) for name, (header, end, _) in sections.items())
    for header, end, name in order:
        output += routed[index:header]
        output.append("%s %d ;\n" % (name, len(replacement[name])))
        for _, body in replacement[name]:
            output += body
        output.append(routed[end])
        index = end + 1
    output += routed[index:]
    if "VIAS" not in sections and added_vias:
        print("trunk_splice: FAIL, %s has no VIAS section for %d trunk vias" % (arguments.routed, len(added_vias)))
        return 1
    with open(arguments.output, "w") as out:
        out.writelines(output)
    print("trunk_splice: %d held special nets removed, %d regular entries replaced, %d trunk nets written, %d vias added"
          % (held, replaced, len(names), len(added_vias)))
    print("trunk_splice: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
