#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
CHAINS = 8
MARKER_BITS = 24

# The read_liberty models leave out the clock gates, whose function is a statetable.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

HARNESS = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [7:0] scan_in = 8'h00;
  reg [7:0] stimulus [0:CYCLES-1];
  wire [7:0] scan_out;
{declarations}
  integer response;
  integer cycle;

  rdoq dut (
{connections}
  );

  // Shift clocks, 10 ns, in phase
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // Sample scan_out and apply the next scan_in at each falling edge
  initial begin
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.hex", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(response, "%02x\\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 1000 == 0)
        $display("scan-shift: cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(response);
    $display("scan-shift: %0d cycles done", CYCLES);
    $finish;
  end
endmodule
"""

# Inputs held in shift mode
HELD = {"rst_n": "1'b1", "presetn": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1"}


def run(command, log_path, cwd=None):
    print("scan-shift: running %s" % " ".join(command[:3]))
    sys.stdout.flush()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail("%s stopped with status %d, see %s" % (command[0], result.returncode, log_path))


def fail(message):
    print("scan-shift: FAIL, %s" % message)
    sys.exit(1)


def default_odb():
    variant = os.environ.get("FLOW_VARIANT", "base")
    results = os.path.join(ROOT, "build", "flow", "results", "asap7", "rdoq", variant)
    for stage in STAGES:
        path = os.path.join(results, stage)
        if os.path.exists(path):
            return path
    return os.path.join(results, STAGES[0])


def write_netlist(odb_path, work):
    netlist = os.path.join(work, "rdoq_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db %s\n" % odb_path)
        tcl.write("write_verilog %s\n" % netlist)
    run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"))
    return netlist


def cell_models(work):
    models = os.path.join(work, "cells.v")
    commands = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            for path in sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (family, vt)))):
                commands.append("read_liberty -ignore_miss_func -ignore_miss_data_latch %s" % path)
    commands.append("write_verilog -noattr %s" % models)
    environment = dict(os.environ, TMPDIR="/tmp")
    print("scan-shift: cell models from %d Liberty files" % (len(commands) - 1))
    with open(os.path.join(work, "cells.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0 or not os.path.exists(models):
        fail("yosys could not write cell models from Liberty")
    with open(models) as text:
        names = set(re.findall(r"^module\s+(\w+)", text.read(), re.M))
    return models, names


def netlist_ports(netlist):
    ports = []
    with open(netlist) as text:
        in_top = False
        for line in text:
            if line.startswith("module rdoq"):
                in_top = True
            elif in_top:
                match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
                elif line.startswith("endmodule"):
                    break
    return ports


def rename_clashes(netlist, work):
    # Rename instances that share a name with a net
    # Older stitched databases name a scan multiplexer or lockup latch like its output
    # net, which is legal in the database but not in one Verilog scope.
    with open(netlist) as text:
        lines = text.readlines()
    nets = set()
    for line in lines:
        match = re.match(r"\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", line)
        if match:
            nets.add(match.group(1))
    pattern = re.compile(r"^(\s+[A-Za-z]\w*\s+)(\\\S+|\S+)(\s*\(.*)$", re.S)
    renamed = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and match.group(2) in nets and not line.lstrip().startswith(("module", "assign")):
            lines[index] = "%s%s_cell%s" % (match.group(1), match.group(2), match.group(3))
            renamed += 1
    print("scan-shift: %d instances renamed apart from nets of the same name" % renamed)
    if renamed == 0:
        return netlist
    output = os.path.join(work, "rdoq_scan_sim.v")
    with open(output, "w") as text:
        text.writelines(lines)
    return output


def used_masters(netlist):
    masters = {}
    connected = set()
    pattern = re.compile(r"^\s+([A-Za-z]\w*)\s+(?:\\\S+|\S+)\s*\((.*)")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
                if not re.match(r"\s*\)\s*;", match.group(2)):
                    connected.add(match.group(1))
    return masters, connected


def stimulus_bits(chain, cycles, marker_at):
    bits = []
    marker = format((0x9E3779 * (chain + 1)) & ((1 << MARKER_BITS) - 1), "0%db" % MARKER_BITS)
    for cycle in range(cycles):
        if marker_at <= cycle < marker_at + MARKER_BITS:
            bits.append(marker[cycle - marker_at])
        else:
            bits.append("0011"[(cycle + chain) % 4])
    return "".join(bits)


def expected_lengths(odb_path):
    report = os.path.join(os.path.dirname(odb_path).replace(os.sep + "results" + os.sep, os.sep + "reports" + os.sep),
                          "scan_chains.txt")
    lengths = {}
    if os.path.exists(report):
        with open(report) as text:
            for line in text:
                match = re.match(r"chain (\d+) (\d+) ", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    return lengths, report


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of the final netlist.")
    parser.add_argument("odb", nargs="?", default=None, help="database with the chains stitched")
    parser.add_argument("--netlist", help="netlist to simulate instead of one written from the database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    odb_path = os.path.abspath(arguments.odb or default_odb())
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Netlist
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        print("scan-shift: netlist %s" % netlist)
    else:
        if not os.path.exists(odb_path):
            fail("no database at %s" % odb_path)
        print("scan-shift: database %s" % odb_path)
        netlist = write_netlist(odb_path, work)
    if not os.path.exists(netlist):
        fail("no netlist at %s" % netlist)
    netlist = rename_clashes(netlist, work)

    # Cell models
    models, modelled = cell_models(work)
    masters, connected = used_masters(netlist)
    extra = os.path.join(work, "extra_models.v")
    sources = [models, extra]
    flops = 0
    with open(extra, "w") as text:
        for master, count in sorted(masters.items()):
            if master.startswith(("SDFH", "DFFASRHQN")):
                flops += count
            if master in modelled:
                continue
            if master.startswith("ICG"):
                text.write(CLOCK_GATE_MODEL.format(name=master))
            elif master in ("fakeram_256x64", "fakeregfile_64x64"):
                sources.append(os.path.join(ROOT, "rtl", "models", master + ".v"))
            elif master not in connected:
                text.write("module %s;\nendmodule\n" % master)
            else:
                fail("no model for %s (%d instances)" % (master, count))
    print("scan-shift: %d instances of %d masters, %d scan flops" % (sum(masters.values()), len(masters), flops))
    if flops == 0:
        fail("the netlist has no scan flops")

    # Stimulus
    expected, report = expected_lengths(odb_path)
    longest = max(expected.values()) if expected else -(-flops // CHAINS)
    marker_at = longest + 32
    cycles = marker_at + MARKER_BITS + longest + 64
    streams = [stimulus_bits(chain, cycles, marker_at) for chain in range(CHAINS)]
    with open(os.path.join(work, "stimulus.hex"), "w") as text:
        for cycle in range(cycles):
            value = sum(int(streams[chain][cycle]) << chain for chain in range(CHAINS))
            text.write("%02x\n" % value)
    print("scan-shift: %d cycles, pattern 0011 with a %d-bit marker at cycle %d" % (cycles, MARKER_BITS, marker_at))

    # Harness
    declarations = []
    connections = []
    for direction, width, name in netlist_ports(netlist):
        if name in ("clk", "pclk", "scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "input":
            connections.append("    .%s(%s)" % (name, HELD.get(name, "'0")))
        else:
            declarations.append("  wire %s %s;" % (width, name))
            connections.append("    .%s(%s)" % (name, name))
    harness = os.path.join(work, "scan_shift_tb.sv")
    with open(harness, "w") as text:
        text.write("// Generated by scripts/scan_shift_sim.py; do not edit\n")
        text.write(HARNESS.format(cycles=cycles, declarations="\n".join(declarations),
                                  connections=",\n".join(connections)))

    # Build and run
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-j", str(arguments.jobs),
               "--build-jobs", str(arguments.jobs), "-CFLAGS", "-O1", harness, netlist] + sources
    run(command, os.path.join(work, "verilator.log"))
    response_path = os.path.join(work, "response.hex")
    if os.path.exists(response_path):
        os.remove(response_path)
    simulation = subprocess.Popen([os.path.join(build, "Vscan_shift_tb")], cwd=work, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True)
    for line in simulation.stdout:
        if line.startswith("scan-shift:"):
            print(line.rstrip())
            sys.stdout.flush()
    if simulation.wait() != 0:
        fail("the simulation stopped with status %d" % simulation.returncode)
    with open(response_path) as text:
        response = [int(line, 16) for line in text if line.strip()]
    if len(response) != cycles:
        fail("%d of %d response cycles written" % (len(response), cycles))

    # Compare each chain at every lag that would show the marker
    # Every cell of a chain drives it from QN, so a chain of odd length inverts.
    misses = 0
    total = 0
    for chain in range(CHAINS):
        sent = streams[chain]
        seen = "".join(str((value >> chain) & 1) for value in response)
        inverted = sent.translate(str.maketrans("01", "10"))
        found = []
        for lag in range(1, marker_at + 1):
            reference = inverted if lag % 2 else sent
            if seen[lag:] == reference[:cycles - lag]:
                found.append(lag)
        want = expected.get(chain)
        if len(found) == 1 and (want is None or found[0] == want):
            total += found[0]
            print("  ok    chain %d: scan_out[%d] returns every bit of scan_in[%d] after %d shifts%s"
                  % (chain, chain, chain, found[0], "" if want is None else " (%d flops stitched)" % want))
            continue
        misses += 1
        lag = want or (found[0] if found else longest)
        reference = inverted if lag % 2 else sent
        wrong = [cycle for cycle in range(lag, cycles) if seen[cycle] != reference[cycle - lag]]
        detail = "first at cycle %d" % wrong[0] if wrong else "none at that lag"
        print("  MISS  chain %d: %d mismatches at scan_out[%d] at a lag of %d, %s; matching lags %s"
              % (chain, len(wrong), chain, lag, detail, found or "none"))
    if misses == 0:
        if total == flops:
            print("  ok    the chains hold %d shifts, one for each of the %d scan flops" % (total, flops))
        else:
            misses += 1
            print("  MISS  the chains hold %d shifts for %d scan flops" % (total, flops))
    if not expected:
        print("  note  no stitch report at %s, so lengths were not compared with it" % report)
    print("scan-shift: %s, %d misses" % ("PASS" if misses == 0 else "FAIL", misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
