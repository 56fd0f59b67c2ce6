#!/usr/bin/env python3
"""Core clock skew"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
CORNERS = ["SS", "TT", "FF"]
LIMIT_PS = 80.0
# A leaf net of the built tree drives a few dozen sinks at most.
LEAF_FANOUT = 200

SESSION = """
source {platform}/liberty_suppressions.tcl
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}

# Measure latency without the derates, which are timing margin and not tree skew
unset_timing_derate

# Parasitics
set env(PLATFORM_DIR) {platform}
source {platform}/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"}} {{
    set routed 1
    break
  }}
}}
if {{"{spef}" ne ""}} {{
  puts "parasitics: {spef}"
  read_spef {spef}
}} elseif {{$routed}} {{
  puts "parasitics: extracted from the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file {platform}/rcx_patterns.rules
  write_spef {work}/extracted_{corner}.spef
  read_spef {work}/extracted_{corner}.spef
}} else {{
  puts "parasitics: estimated from placement"
  estimate_parasitics -placement
}}

# Clock pins of the core registers and macros
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    dict set macro_names [string map [list [format %c 92] ""] [$inst getName]] 1
  }}
}}
set sinks {{}}
set macros {{}}
foreach pin [all_registers -clock clk -clock_pins] {{
  set name [string map [list [format %c 92] ""] [get_full_name $pin]]
  if {{[dict exists $macro_names [string range $name 0 [expr {{[string last / $name] - 1}}]]]}} {{
    lappend macros $pin
  }} else {{
    lappend sinks $pin
  }}
}}
set fanout 0
set seen [dict create]
foreach pin $sinks {{
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {{[dict exists $seen $name]}} {{
    continue
  }}
  dict set seen $name 1
  set count [llength [get_pins -of_objects $net -filter "direction==input"]]
  if {{$count > $fanout}} {{
    set fanout $count
    set widest $name
  }}
}}
puts "leaf: $fanout $widest"
foreach group {{registers macros}} pins [list $sinks $macros] {{
  set low 1e30
  set high -1e30
  set count 0
  foreach pin $pins {{
    set names {{}}
    foreach clock [get_property $pin clocks] {{
      lappend names [get_name $clock]
    }}
    if {{"clk" ni $names}} {{
      continue
    }}
    set arrival [get_property $pin arrival_max_rise]
    if {{$arrival eq "" || ![string is double $arrival]}} {{
      continue
    }}
    incr count
    if {{$arrival < $low}} {{
      set low $arrival
      set early [get_full_name $pin]
    }}
    if {{$arrival > $high}} {{
      set high $arrival
      set late [get_full_name $pin]
    }}
  }}
  if {{$count > 0}} {{
    puts [format "arrival: %s %d %.1f %.1f %s %s" $group $count $low $high $early $late]
  }} else {{
    puts "arrival: $group 0"
  }}
}}
"""


def default_odb():
    results = os.path.join(ROOT, "build", "flow", "results", "asap7", "rdoq", os.environ.get("FLOW_VARIANT", "base"))
    for stage in STAGES:
        if os.path.exists(os.path.join(results, stage)):
            return os.path.join(results, stage)
    return os.path.join(results, STAGES[0])


def corner_libs(corner):
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE"):
            libs += sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_%s_nldm_2*.lib*" % (family, vt, corner))))
        libs += [os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner))]
    # The macros have one typical view, used at every corner.
    libs += [os.path.join(LIB_DIR, "fakeram_256x64.lib"), os.path.join(LIB_DIR, "fakeregfile_64x64.lib")]
    return libs


def clock_slew_limits(constraints):
    found = []
    for path in sorted(glob.glob(os.path.join(constraints, "*.sdc"))):
        with open(path) as text:
            for number, line in enumerate(text, 1):
                if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                    found.append("%s:%d" % (os.path.relpath(path, ROOT), number))
    return found


def main():
    parser = argparse.ArgumentParser(description="Core clock skew at every corner.")
    parser.add_argument("odb", nargs="?", default=None, help="database with the clock tree built")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--spef", default="", help="parasitics for each corner, with {corner} in the path")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "skew"))
    arguments = parser.parse_args()
    odb_path = os.path.abspath(arguments.odb or default_odb())
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    print("skew: database %s" % odb_path)
    if not os.path.exists(odb_path):
        print("skew: FAIL, no database at %s" % odb_path)
        return 1

    # Clock slew is measured here only where the constraints limit it on clock paths
    limits = clock_slew_limits(os.path.join(ROOT, "constraints"))
    if limits:
        print("skew: FAIL, set_max_transition -clock_path in %s, and this script does not measure clock slew yet"
              % ", ".join(limits))
        return 1
    print("  note  no set_max_transition -clock_path in constraints/*.sdc, so clock slew is not measured here")

    # Take the flow's own extraction of the final database where there is one
    final_spef = os.path.splitext(odb_path)[0] + ".spef"
    if not arguments.spef and os.path.exists(final_spef):
        arguments.spef = final_spef
        print("  note  parasitics from %s at every corner" % final_spef)

    # Start one session for each corner
    sessions = {}
    for corner in CORNERS:
        spef = arguments.spef.format(corner=corner) if arguments.spef else ""
        if spef and not os.path.exists(spef):
            print("skew: FAIL, no parasitics at %s" % spef)
            return 1
        script = os.path.join(work, "skew_%s.tcl" % corner)
        with open(script, "w") as text:
            text.write(SESSION.format(platform=PLATFORM, libs=" ".join(corner_libs(corner)), odb=odb_path,
                                      sdc=os.path.abspath(arguments.sdc), spef=spef, work=work, corner=corner))
        log = open(os.path.join(work, "skew_%s.log" % corner), "w")
        sessions[corner] = (subprocess.Popen(["openroad", "-no_init", "-exit", script], stdout=log,
                                             stderr=subprocess.STDOUT), log)
        print("skew: %s corner started" % corner)
        sys.stdout.flush()

    # Read each corner's arrivals
    misses = 0
    for corner in CORNERS:
        process, log = sessions[corner]
        status = process.wait()
        log.close()
        with open(log.name) as text:
            output = text.read()
        arrivals = {}
        for match in re.finditer(r"^arrival: (\w+) (\d+)(?: (\S+) (\S+) (\S+) (\S+))?$", output, re.M):
            arrivals[match.group(1)] = match.groups()[1:]
        leaf = re.search(r"^leaf: (\d+) (\S+)", output, re.M)
        parasitics = re.search(r"^parasitics: (.*)$", output, re.M)
        if status != 0 or "registers" not in arrivals or not leaf:
            print("  MISS  %s: the session stopped (status %d) before it measured, see %s" % (corner, status, log.name))
            misses += 1
            continue
        print("  %s: %s" % (corner, parasitics.group(1) if parasitics else "no parasitics"))
        if int(leaf.group(1)) > LEAF_FANOUT:
            print("  MISS  %s: the clock tree is not built, %s drives %s register clock pins"
                  % (corner, leaf.group(2), leaf.group(1)))
            misses += 1
        count, low, high, early, late = arrivals["registers"]
        low, high = float(low), float(high)
        lowest, highest = low, high
        print("        %s register clock pins, arrival %.1f to %.1f ps (%s to %s)" % (count, low, high, early, late))
        macros = arrivals.get("macros")
        if macros and int(macros[0]) > 0:
            print("        %s macro clock pins, arrival %.1f to %.1f ps" % (macros[0], float(macros[1]),
                                                                       float(macros[2])))
            lowest = min(lowest, float(macros[1]))
            highest = max(highest, float(macros[2]))
        skew = highest - lowest
        passed = skew <= LIMIT_PS
        misses += 0 if passed else 1
        print("  %s  %s: core skew %.1f ps, registers alone %.1f ps (at most %.0f ps)"
              % ("ok  " if passed else "MISS", corner, skew, high - low, LIMIT_PS))
    print("skew: %s, %d misses" % ("PASS" if misses == 0 else "FAIL", misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
