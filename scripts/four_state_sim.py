#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLOCK_GATE_MODEL = """
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Minimum reset lengths are those of the interface's Resets section.
HARNESS = """`timescale 1ps/1ps
module four_state_tb;
  localparam int CORE_PERIOD = 1176;
  localparam int APB_PERIOD = 10000;
  localparam int CORE_RESET = 4 * CORE_PERIOD;
  localparam int APB_RESET = 2 * APB_PERIOD;
  localparam int CYCLES = {cycles};

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  reg checking = 1'b0;
  integer misses = 0;
  integer samples = 0;
  integer cycle;

  wire [1:0] coef_ready;
  wire [1:0] lvl_valid;
  wire [31:0] lvl_data;
  wire [1:0] cost_valid;
  wire [95:0] cost_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;

  rdoq dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .coef_valid(2'b00), .coef_ready(coef_ready), .coef_data(64'h0),
    .lvl_valid(lvl_valid), .lvl_ready(2'b11), .lvl_data(lvl_data),
    .cost_valid(cost_valid), .cost_ready(2'b11), .cost_data(cost_data),
    .bin_valid(1'b0), .bin_data(10'h0),
    .paddr(12'h0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'h0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Clocks with no phase relation
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #3300;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // Check the control outputs at every falling edge of either clock
  task automatic sample(input string edge_name);
    reg [13:0] controls;
    controls = {{coef_ready, lvl_valid, cost_valid, pready, pslverr, scan_out}};
    if (checking) begin
      samples = samples + 1;
      if (^controls === 1'bx) begin
        misses = misses + 1;
        if (misses <= 10)
          $display("  MISS  %0t ps (%s): coef_ready %b lvl_valid %b cost_valid %b pready %b pslverr %b scan_out %b",
                   $time, edge_name, coef_ready, lvl_valid, cost_valid, pready, pslverr, scan_out);
      end
    end
  endtask
  always @(negedge clk) sample("clk");
  always @(negedge pclk) sample("pclk");

  initial begin
    // Run unreset, then assert both resets together for their minimum lengths
    #(20 * CORE_PERIOD + 300);
    $display("four-state: before reset coef_ready %b lvl_valid %b cost_valid %b pready %b pslverr %b scan_out %b",
             coef_ready, lvl_valid, cost_valid, pready, pslverr, scan_out);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("four-state: rst_n low for %0d ps, presetn low for %0d ps, from %0t ps", CORE_RESET, APB_RESET, $time);
    #(CORE_RESET);
    rst_n = 1'b1;
    #(APB_RESET - CORE_RESET);
    presetn = 1'b1;
    checking = 1'b1;
    $display("four-state: both resets released at %0t ps, checking from here", $time);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      if (cycle % 100 == 0)
        $display("four-state: core cycle %0d of %0d, %0d samples, %0d misses", cycle, CYCLES, samples, misses);
    end
    $display("four-state: coef_ready %b lvl_valid %b cost_valid %b pready %b pslverr %b scan_out %b",
             coef_ready, lvl_valid, cost_valid, pready, pslverr, scan_out);
    $display("four-state: %0d samples, %0d misses", samples, misses);
    $display("four-state: %s", misses == 0 && samples > 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
"""


def fail(message):
    print("four-state: FAIL, %s" % message)
    sys.exit(1)


def run(command, log_path, environment=None):
    print("four-state: running %s" % " ".join(command[:2]))
    sys.stdout.flush()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-15:]))
        fail("%s stopped with status %d, see %s" % (command[0], result.returncode, log_path))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the RTL is unknown after reset.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl", help="elaborated Verilog to simulate instead of the design's sources")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after reset")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xprop"))
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    with open(arguments.design) as text:
        design = json.load(text)
    base = os.path.dirname(os.path.abspath(arguments.design))
    models = [os.path.join(base, "rtl", "models", "%s.v" % name) for name in design.get("macros", [])]
    clock_gate = os.path.join(work, "clock_gate.v")
    with open(clock_gate, "w") as text:
        text.write("// Generated by scripts/four_state_sim.py; do not edit\n" + CLOCK_GATE_MODEL)

    # Elaborate the RTL to plain Verilog
    # Icarus does not take every SystemVerilog form that the RTL uses, so slang elaborates it and
    # yosys writes it out after proc only: registers, muxes and memories stay as written, and
    # nothing is optimized away.
    if arguments.rtl:
        elaborated = os.path.abspath(arguments.rtl)
    else:
        elaborated = os.path.join(work, "rdoq_rtl.v")
        sources = " ".join(os.path.join(base, path) for path in design["files"])
        script = "read_verilog -lib %s %s; read_slang %s --top %s; hierarchy -top %s; proc; write_verilog -noattr %s" % (
            " ".join(models), clock_gate, sources, design["top"], design["top"], elaborated)
        run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), dict(os.environ, TMPDIR="/tmp"))
    if not os.path.exists(elaborated):
        fail("no elaborated RTL at %s" % elaborated)

    # Build and run the harness
    harness = os.path.join(work, "four_state_tb.sv")
    with open(harness, "w") as text:
        text.write("// Generated by scripts/four_state_sim.py; do not edit\n")
        text.write(HARNESS.format(cycles=arguments.cycles))
    image = os.path.join(work, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", harness, elaborated, clock_gate] + models,
        os.path.join(work, "iverilog.log"))
    simulation = subprocess.Popen(["vvp", "-n", image], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True)
    verdict = None
    for line in simulation.stdout:
        line = line.rstrip()
        if line.startswith(("four-state:", "  MISS")):
            print(line)
            sys.stdout.flush()
        if line.startswith("four-state: PASS"):
            verdict = True
        elif line.startswith("four-state: FAIL"):
            verdict = False
    if simulation.wait() != 0:
        fail("vvp stopped with status %d" % simulation.returncode)
    if verdict is None:
        fail("the simulation ended without a verdict")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
