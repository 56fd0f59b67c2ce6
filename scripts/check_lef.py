#!/usr/bin/env python3
"""Abstract LEF check"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MAKE_TRACKS = os.path.join(FLOW_HOME, "platforms", "asap7", "openRoad", "make_tracks.tcl")

# Edges of the ports, as the floorplan places them
PORT_EDGES = {
    "clk": "north", "rst_n": "north", "pclk": "north", "presetn": "north",
    "coef_valid": "west", "coef_ready": "west", "coef_data": "west",
    "lvl_valid": "east", "lvl_ready": "east", "lvl_data": "east",
    "cost_valid": "east", "cost_ready": "east", "cost_data": "east",
    "bin_valid": "north", "bin_data": "north",
    "paddr": "north", "psel": "north", "penable": "north", "pwrite": "north",
    "pwdata": "north", "prdata": "north", "pready": "north", "pslverr": "north",
    "test_mode": "south", "scan_en": "south", "scan_in": "south", "scan_out": "south",
}
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
LANE_BITS = {
    "coef_valid": 1, "coef_ready": 1, "coef_data": 32,
    "lvl_valid": 1, "lvl_ready": 1, "lvl_data": 16,
    "cost_valid": 1, "cost_ready": 1, "cost_data": 48,
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Keep-out for the process monitor, centred on the south edge, and the M7 bands
KEEPOUT_WIDTH = 0.12
KEEPOUT_DEPTH = 0.10
BAND_TRACKS = 16
BAND_PERIOD_TRACKS = 64
# Share of each signal layer outside the openings that the obstructions must cover.
# The abstract opens each band a little wider than the reserved tracks, for spacing.
COVER_MIN = 0.98
GRID = 0.0005

misses = []


def check(condition, message):
    print(("  ok    " if condition else "  MISS  ") + message)
    if not condition:
        misses.append(message)
    return condition


def overlap(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def union_area(rects, clip):
    # Area of the union of rectangles within clip, on the grid of their edges
    rects = [(max(r[0], clip[0]), max(r[1], clip[1]), min(r[2], clip[2]), min(r[3], clip[3])) for r in rects]
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x1 and r[2] >= x2)
        covered, top = 0.0, None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (x2 - x1)
    return area


def parse_lef(path):
    # The statements that an abstract of a block uses; any other line fails the check
    macro = {"pins": {}, "obs": {}, "size": None, "name": None, "class": None}
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "SYMMETRY", "SITE"):
                continue
            if keyword == "UNITS":
                section = "units"
            elif keyword == "MACRO":
                macro["name"] = words[1]
                section = "macro"
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "ORIGIN":
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise ValueError("line %d: origin %s, not 0 0" % (number, " ".join(words[1:3])))
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword in ("USE", "SHAPE") and section == "pin":
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT" and section == "pin":
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs"):
                values = [float(value) for value in words[1:]]
                if len(values) != 4:
                    raise ValueError("line %d: unparsed RECT: %s" % (number, line))
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if section == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif keyword == "END":
                if section == "port":
                    section = "pin"
                elif section in ("pin", "obs", "units"):
                    section = "macro"
                elif len(words) > 1 and words[1] in (macro["name"], "LIBRARY"):
                    section = None
                else:
                    raise ValueError("line %d: unexpected END: %s" % (number, line))
            else:
                raise ValueError("line %d: unparsed statement: %s" % (number, line))
    return macro


def netlist_ports(path):
    # Port names and directions of the rdoq module, bus bits expanded
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*module\s+rdoq\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    return ports


def m7_tracks(path):
    with open(path) as tracks:
        for line in tracks:
            match = re.match(r"\s*make_tracks\s+M7\s+.*-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise ValueError("no M7 tracks in %s" % path)


def main():
    parser = argparse.ArgumentParser(description="Check rdoq's abstract LEF against the floorplan.")
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True, help="final netlist without supplies, for the port list")
    parser.add_argument("--tracks", default=MAKE_TRACKS, help="the platform's track definitions")
    arguments = parser.parse_args()

    print("check_lef: reading %s" % arguments.lef)
    try:
        macro = parse_lef(arguments.lef)
        ports = netlist_ports(arguments.netlist)
        origin, pitch = m7_tracks(arguments.tracks)
    except (OSError, ValueError) as error:
        print("check_lef: FAIL, %s" % error)
        return 1
    if not check(macro["name"] == "rdoq" and macro["size"] is not None, "one MACRO rdoq with a SIZE"):
        print("check_lef: FAIL")
        return 1
    width, height = macro["size"]
    die = (0.0, 0.0, width, height)
    print("  note  outline %.3f x %.3f um, CLASS %s, %d pins, %d ports in %s"
          % (width, height, macro["class"], len(macro["pins"]), len(ports), arguments.netlist))
    check(macro["class"] == "BLOCK", "CLASS BLOCK")

    # Keep-out and reserved M7 bands, derived from the outline and the track grid
    keepout = ((width - KEEPOUT_WIDTH * width) / 2, 0.0, (width + KEEPOUT_WIDTH * width) / 2, KEEPOUT_DEPTH * height)
    tracks = [origin + pitch * index for index in range(int((width - origin) / pitch + 1e-6) + 1)]
    bands = []
    for first in range(0, len(tracks), BAND_PERIOD_TRACKS):
        last = min(first + BAND_TRACKS, len(tracks)) - 1
        bands.append((max(0.0, tracks[first] - pitch / 2), 0.0, min(width, tracks[last] + pitch / 2), height))
    print("  note  keep-out %.3f %.3f %.3f %.3f; %d M7 bands of %d tracks in every %d, pitch %.3f um"
          % (keepout + (len(bands), BAND_TRACKS, BAND_PERIOD_TRACKS, pitch)))

    # Ports
    print("Pins")
    signal_pins = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    check(not missing, "every port of the netlist has a pin (%d missing%s)"
          % (len(missing), ", first " + missing[0] if missing else ""))
    check(not extra, "every signal pin is a port of the netlist (%d extra%s)"
          % (len(extra), ", first " + extra[0] if extra else ""))
    wrong_direction = [name for name, pin in signal_pins.items()
                       if name in ports and (pin["direction"] or "").lower() != ports[name]]
    check(not wrong_direction, "pin directions match the netlist (%d differ%s)"
          % (len(wrong_direction), ", first " + wrong_direction[0] if wrong_direction else ""))

    # Pin sides, layers and halves
    misplaced = []
    for name, pin in sorted(signal_pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        edge = PORT_EDGES.get(base)
        if edge is None:
            misplaced.append("%s has no edge in the floorplan" % name)
            continue
        if not pin["shapes"]:
            misplaced.append("%s has no shape" % name)
            continue
        if (pin["use"] or "SIGNAL") not in ("SIGNAL", "CLOCK"):
            misplaced.append("%s is USE %s" % (name, pin["use"]))
        for layer, rect in pin["shapes"]:
            if layer != EDGE_LAYERS[edge]:
                misplaced.append("%s on %s, %s expected on the %s edge" % (name, layer, EDGE_LAYERS[edge], edge))
            on_edge = {"west": abs(rect[0]) < GRID, "east": abs(rect[2] - width) < GRID,
                       "south": abs(rect[1]) < GRID, "north": abs(rect[3] - height) < GRID}[edge]
            if not on_edge:
                misplaced.append("%s at %.3f %.3f is off the %s edge" % (name, rect[0], rect[1], edge))
            if base in LANE_BITS:
                lane = int(re.search(r"\[(\d+)\]$", name).group(1)) // LANE_BITS[base]
                north = (rect[1] + rect[3]) / 2 > height / 2
                if north != (lane == 0):
                    misplaced.append("%s of lane %d on the %s half" % (name, lane, "north" if north else "south"))
            if base in ("test_mode", "scan_en", "scan_in") and rect[2] > keepout[0]:
                misplaced.append("%s not west of the keep-out" % name)
            if base == "scan_out" and rect[0] < keepout[2]:
                misplaced.append("%s not east of the keep-out" % name)
    for line in misplaced[:10]:
        print("        " + line)
    check(not misplaced, "every signal pin on its edge, layer and half (%d problems)" % len(misplaced))

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if not check(pin is not None, "supply pin %s present" % name):
            continue
        layers = sorted({layer for layer, rect in pin["shapes"]})
        check(pin["use"] == use and layers == [SUPPLY_LAYER],
              "%s is USE %s with %d shapes on %s (found USE %s on %s)"
              % (name, use, len(pin["shapes"]), SUPPLY_LAYER, pin["use"], " ".join(layers) or "nothing"))

    # Nothing of the block where the SoC routes
    print("Keep-out and reserved M7 tracks")
    blocked = []
    shapes = [(layer, rect, "OBS") for layer, rects in macro["obs"].items() for rect in rects]
    shapes += [(layer, rect, "pin " + name) for name, pin in macro["pins"].items() for layer, rect in pin["shapes"]]
    for layer, rect, what in shapes:
        if layer in SIGNAL_LAYERS and overlap(rect, keepout):
            blocked.append("%s on %s at %.3f %.3f %.3f %.3f in the keep-out" % ((what, layer) + rect))
        if layer == "M7":
            for band in bands:
                if overlap(rect, band):
                    blocked.append("%s on M7 at %.3f %.3f %.3f %.3f in the band at %.3f um"
                                   % ((what,) + rect + (band[0],)))
    for line in blocked[:10]:
        print("        " + line)
    check(not blocked, "no obstruction or pin in the keep-out on M1 to M7 or in an M7 band (%d found)" % len(blocked))

    # Obstructions over the rest of the block
    print("Obstructions")
    for layer in SIGNAL_LAYERS:
        openings = [keepout] + (bands if layer == "M7" else [])
        free = width * height - union_area(openings, die)
        covered = union_area(macro["obs"].get(layer, []), die)
        check(covered >= COVER_MIN * free, "%s obstructed over %.1f%% of the block outside the openings"
              % (layer, 100.0 * covered / free))

    if misses:
        print("check_lef: FAIL, %d of the checks above missed" % len(misses))
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
