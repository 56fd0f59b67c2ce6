#!/usr/bin/env python3
"""Timing model check"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORT_TIMING = os.path.join(ROOT, "flow", "views", "port_timing.tcl")

# Ports compared at each interface: inputs by setup and hold, outputs by
# clock-to-output. The scan ports are listed and not judged, because nothing at
# the SoC captures them in the functional mode, and scan_out has no port buffer:
# for its long net from the chain's last flop the model's delay comes out short.
INTERFACES = [
    ("coefficient stream", ["coef_valid[0]", "coef_valid[1]", "coef_data[0]", "coef_data[63]"],
     ["coef_ready[0]", "coef_ready[1]"]),
    ("level and cost streams", ["lvl_ready[0]", "lvl_ready[1]", "cost_ready[0]", "cost_ready[1]"],
     ["lvl_valid[0]", "lvl_data[0]", "lvl_data[31]", "cost_valid[1]", "cost_data[0]", "cost_data[95]"]),
    ("bin feed", ["bin_valid", "bin_data[0]", "bin_data[8]"], []),
    ("APB", ["psel", "penable", "pwrite", "paddr[2]", "paddr[11]", "pwdata[0]", "pwdata[31]"],
     ["prdata[0]", "prdata[31]", "pready", "pslverr"]),
    ("scan", ["scan_in[0]", "scan_in[1]"], ["scan_out[0]", "scan_out[7]"]),
]
UNJUDGED = {"scan"}

# A model figure may differ from the block's own timing by the larger of these
TOLERANCE_PS = 2.0
TOLERANCE_FRACTION = 0.01
# Output load at which clock-to-output is compared: the table index nearest the
# SoC's 10 fF
SOC_LOAD_FF = 10.0

MODEL_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output_max": "rising_edge"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def parse_liberty(path):
    # Groups, simple attributes (name : value ;) and complex ones (name (values) ;)
    with open(path) as liberty:
        stream = list(tokens(liberty.read()))
    position = 0

    def arguments():
        nonlocal position
        values = []
        assert stream[position] == "("
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                value = stream[position + 1].strip('"')
                position += 2
                if stream[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise ValueError("unparsed Liberty near token %d (%s)" % (position, name))
        position += 1

    kind = stream[position]
    position += 1
    top = Group(kind, arguments())
    if stream[position] != "{":
        raise ValueError("no library group in %s" % path)
    position += 1
    body(top)
    return top


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def model_arcs(path):
    # {(pin, type, related, edge): value or (index, values)}
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError("time_unit is %s, not 1ps" % library.attributes.get("time_unit"))
    if library.attributes.get("capacitive_load_unit") not in (["1", "fF"], ["1", "ff"]):
        raise ValueError("capacitive_load_unit is %s" % library.attributes.get("capacitive_load_unit"))
    cells = [cell for cell in library.find("cell") if cell.arguments == ["rdoq"]]
    if len(cells) != 1:
        raise ValueError("no cell rdoq in %s" % path)
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                values = numbers(table.attributes["values"])
                if table.arguments == ["scalar"]:
                    arcs[(name, kind, related, edge)] = values[0]
                elif "index_1" in table.attributes and "index_2" not in table.attributes:
                    arcs[(name, kind, related, edge)] = (numbers(table.attributes["index_1"]), values)
                else:
                    raise ValueError("%s %s %s: table %s is neither scalar nor indexed by load alone"
                                     % (name, kind, table.kind, table.arguments))
    return arcs


def lookup(entry, load):
    if not isinstance(entry, tuple):
        return entry
    index, values = entry
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, value in enumerate(index) if value <= load)
        low = min(low, len(index) - 2)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def load_index(arcs):
    for key, entry in arcs.items():
        if key[1] == "rising_edge" and isinstance(entry, tuple):
            return min(entry[0], key=lambda value: abs(value - SOC_LOAD_FF))
    raise ValueError("the model has no clock-to-output table")


def measure(arguments, inputs, outputs, load, figures):
    # Time the ports on the final database, or reuse an earlier run on the same inputs
    key = "\n".join([arguments.corner, "%.5f" % load, " ".join(inputs), " ".join(outputs)] +
                    ["%s %d" % (os.path.abspath(path), os.path.getmtime(path)) for path in (arguments.odb, arguments.spef, arguments.sdc)])
    if arguments.reuse and os.path.exists(figures) and os.path.exists(figures + ".key"):
        with open(figures + ".key") as stored:
            if stored.read() == key:
                print("check_liberty: reusing the port timing in %s" % figures)
                return
    environment = dict(os.environ)
    environment.update({
        "RDOQ_VIEWS_CORNER": arguments.corner, "RDOQ_VIEWS_LIBS_" + arguments.corner: arguments.libs,
        "RDOQ_VIEWS_ODB": arguments.odb, "RDOQ_VIEWS_SPEF": arguments.spef, "RDOQ_VIEWS_MODE_SDC": arguments.sdc,
        "RDOQ_VIEWS_INPUTS": " ".join("{%s}" % name for name in inputs),
        "RDOQ_VIEWS_OUTPUTS": " ".join("{%s}" % name for name in outputs),
        "RDOQ_VIEWS_LOAD": "%.5f" % load, "RDOQ_VIEWS_FIGURES": figures,
    })
    log = os.path.join(arguments.work, "port_timing_%s.log" % arguments.corner)
    command = [arguments.openroad, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", PORT_TIMING]
    print("check_liberty: timing %d inputs and %d outputs at %s on %s, log %s"
          % (len(inputs), len(outputs), arguments.corner, arguments.odb, log))
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    print("check_liberty: session ended with %d after %.0f s" % (result.returncode, time.time() - start))
    if result.returncode != 0 or not os.path.exists(figures):
        raise RuntimeError("the port timing session failed, see %s" % log)
    with open(figures + ".key", "w") as stored:
        stored.write(key)


def read_figures(path):
    found = {}
    with open(path) as figures:
        for line in figures:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            label, port, check, edge, clock, value, end = fields
            found[(label, port, check, edge)] = (clock, None if value == "-" else float(value), end)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare rdoq's timing model with the block's own timing.")
    parser.add_argument("model", help="Liberty model of one corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--libs", required=True, help="the corner's cell libraries, space separated")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true", help="reuse port timing from an earlier run on the same inputs")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    print("check_liberty: reading %s" % arguments.model)
    inputs = [name for interface in INTERFACES for name in interface[1]]
    outputs = [name for interface in INTERFACES for name in interface[2]]
    figures_path = os.path.join(arguments.work, "port_timing_%s.tsv" % arguments.corner)
    try:
        arcs = model_arcs(arguments.model)
        load = load_index(arcs)
        measure(arguments, inputs, outputs, load, figures_path)
        figures = read_figures(figures_path)
    except (OSError, ValueError, RuntimeError, AssertionError, IndexError, KeyError) as error:
        print("check_liberty: FAIL, %s" % error)
        return 1

    # Compare each figure, interface by interface
    print("%s: model against the final database, load %.2f fF, tolerance %.1f ps or %.0f%%"
          % (arguments.corner, load, TOLERANCE_PS, 100 * TOLERANCE_FRACTION))
    print("  %-16s %-20s %-5s %10s %10s %8s %10s" % ("port", "figure", "edge", "model", "timing", "diff", "derated"))
    failures = 0
    compared = 0
    for interface, interface_inputs, interface_outputs in INTERFACES:
        judged = interface not in UNJUDGED
        print("  %s%s" % (interface, "" if judged else ", listed and not judged"))
        interface_compared = 0
        for port in interface_inputs + interface_outputs:
            checks = ("setup", "hold") if port in interface_inputs else ("clock_to_output_max",)
            for check in checks:
                for edge in ("rise", "fall"):
                    clock, nominal, end = figures[("nominal", port, check, edge)]
                    derated = figures[("derated", port, check, edge)][1]
                    entry = arcs.get((port, MODEL_TYPES[check], clock, edge))
                    model = None if entry is None else lookup(entry, load)
                    if model is None and nominal is None:
                        print("  %-16s %-20s %-5s %10s %10s %8s %10s  note: no arc on %s in either"
                              % (port, check, edge, "-", "-", "", "-", clock))
                        continue
                    if model is None or nominal is None:
                        failures += judged
                        compared += judged
                        print("  %-16s %-20s %-5s %10s %10s %8s %10s  MISS: %s"
                              % (port, check, edge, "-" if model is None else "%.2f" % model,
                                 "-" if nominal is None else "%.2f" % nominal, "", "-",
                                 "no arc in the model" if model is None else "no timed path on the database"))
                        continue
                    difference = model - nominal
                    limit = max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(nominal))
                    good = abs(difference) <= limit or not judged
                    failures += not good
                    compared += judged
                    interface_compared += 1
                    print("  %-16s %-20s %-5s %10.2f %10.2f %8.2f %10s%s"
                          % (port, check, edge, model, nominal, difference,
                             "-" if derated is None else "%.2f" % derated,
                             "" if abs(difference) <= limit else "  MISS" if judged else "  note: outside the tolerance"))
        if not interface_compared:
            failures += 1
            print("  MISS  nothing compared for the %s" % interface)

    # Clock-to-output at the fastest path, which the model does not carry
    short = [(port, edge, figures[("nominal", port, "clock_to_output_min", edge)][1],
              figures[("nominal", port, "clock_to_output_max", edge)][1])
             for port in outputs for edge in ("rise", "fall")]
    short = [item for item in short if item[2] is not None and item[3] is not None]
    if short:
        port, edge, fastest, slowest = max(short, key=lambda item: item[3] - item[2])
        print("  note  the model gives the slowest clock-to-output; the fastest path is up to %.2f ps shorter (%s %s)"
              % (slowest - fastest, port, edge))
    if failures:
        print("check_liberty: %s FAIL, %d of %d figures outside the tolerance or missing" % (arguments.corner, failures, compared))
        return 1
    print("check_liberty: %s PASS, %d figures within the tolerance" % (arguments.corner, compared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
