#!/usr/bin/env python3
"""Clock trunk wiring merge"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_splice import read_sections  # noqa: E402

ROUTING = re.compile(r"\+ (?:ROUTED|FIXED) (.*?)(?= \+ |;\s*$)", re.S)


def routing(body):
    # Return the routing statements of one DEF net entry, without its keyword
    text = " ".join(line.strip() for line in body)
    match = ROUTING.search(text)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description="Join each trunk net's pin escapes and its M5/M6 route into one DEF net.")
    parser.add_argument("design", help="DEF of the global-routed design")
    parser.add_argument("escapes", help="routed escape DEF")
    parser.add_argument("upper", help="routed M5/M6 trunk DEF")
    parser.add_argument("table", help="escape table from trunk_escape.py")
    parser.add_argument("output", help="design DEF with the trunk nets routed")
    arguments = parser.parse_args()

    escape_sections = read_sections(open(arguments.escapes).read().splitlines(keepends=True))
    upper_sections = read_sections(open(arguments.upper).read().splitlines(keepends=True))
    escape_nets = dict(escape_sections["NETS"][2])
    upper_nets = dict(upper_sections["NETS"][2])

    # Gather the pieces of each trunk net
    pieces = collections.defaultdict(list)
    for name, body in upper_nets.items():
        text = routing(body)
        if text:
            pieces[name].append(text)
    escapes = 0
    for line in open(arguments.table):
        name, net_name, _, _, x0, y0, x1, y1 = line.split()
        text = routing(escape_nets.get(name, []))
        if text is None:
            print("trunk_merge: FAIL, escape %s is unrouted in %s" % (name, arguments.escapes))
            return 1
        pieces[net_name].append(text)
        # Draw the stub as a wire at the default width, not as a patch: extraction
        # joins the escape and the trunk route only through wires and vias.
        half = (int(x1) - int(x0)) // 2
        pieces[net_name].append("M5 TAPER ( %d %d ) ( * %d )" % (int(x0) + half, int(y0) + half, int(y1) - half))
        escapes += 1
    print("trunk_merge: %d escapes and %d routed trunk nets" % (escapes, sum(1 for body in upper_nets.values() if routing(body))))

    # Check that the three files use the same vias
    lines = open(arguments.design).read().splitlines(keepends=True)
    sections = read_sections(lines)
    vias = {name: "".join(body) for name, body in sections["VIAS"][2]} if "VIAS" in sections else {}
    for other in (escape_sections, upper_sections):
        for name, body in other.get("VIAS", (0, 0, []))[2]:
            if vias.get(name, "".join(body)) != "".join(body):
                print("trunk_merge: FAIL, via %s differs between the files" % name)
                return 1
            if name not in vias:
                print("trunk_merge: FAIL, via %s is not in %s" % (name, arguments.design))
                return 1

    # Write the design with the trunk nets' wiring
    header, end, entries = sections["NETS"]
    output = lines[:header + 1]
    written = 0
    for name, body in entries:
        if name not in pieces:
            output += body
            continue
        if routing(body) is not None:
            print("trunk_merge: FAIL, net %s is already routed in %s" % (name, arguments.design))
            return 1
        text = "".join(body).rstrip()
        if not text.endswith(";"):
            print("trunk_merge: FAIL, unparsed entry of %s" % name)
            return 1
        statements = "\n      NEW ".join(pieces.pop(name))
        output.append(text[:-1].rstrip() + "\n      + ROUTED " + statements + " ;\n")
        written += 1
    if pieces:
        print("trunk_merge: FAIL, %d trunk nets are not in %s (first %s)" % (len(pieces), arguments.design, sorted(pieces)[0]))
        return 1
    output += lines[end:]
    with open(arguments.output, "w") as out:
        out.writelines(output)
    print("trunk_merge: %d trunk nets written to %s" % (written, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
