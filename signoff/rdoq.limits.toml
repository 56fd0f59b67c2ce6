# Halimede RDOQ limits
kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.5

# macro power for the IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_64x64 = 1.5

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 1.176

# core clock, 850 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# bin feed
[[timing.port]]
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 0.620]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# coefficient, level and cost streams
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# scan ports and every other port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SoC side of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one coefficient per lane per cycle, CTU starts included
[[goal]]
figure = "bench_coef_per_kcycle"
min = 995

# cost result at most 12 cycles after the DC coefficient enters
[[goal]]
figure = "bench_cost_latency_cycles"
max = 12

# outline fixed at RTL freeze: 263.466 x 188.190 um, 1.4:1, sized for 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 49582
