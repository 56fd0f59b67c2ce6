# Halimede RDOQ sign-off
include = ["signoff/rdoq.limits.toml", "signoff/rdoq.power.toml"]
design = "design.json"
# about 165,000 cells after the clock tree: every tool gets three times its usual time
patience = 3

[vars]
results = "build/flow/results/asap7/rdoq/base"

# Flow results
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement; scan_out is tied low in the RTL until then"

# Lockup latches between the clock domains of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the scan data for half a cycle where a chain passes from one clock domain to the other"

# Bits that the specification fixes
[[allow]]
what = "constant_output"
names = ["cost_data[43]", "cost_data[44]", "cost_data[45]", "cost_data[46]", "cost_data[91]", "cost_data[92]", "cost_data[93]", "cost_data[94]"]
reason = "every cost stays below 2^43, so bits 43 and 44 of each lane's result are 0, and bits 45 and 46 are 0 by the result format"

[[allow]]
what = "unread_input"
names = ["bin_data[9]", "paddr[0]", "paddr[1]"]
reason = "bin_data bit 9 is reserved, and APB byte address bits 1:0 are ignored"

# Register access crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_slave.request"]
reason = "access request from the APB slave, taken into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core.acknowledge"]
reason = "access acknowledge from the core, taken back to pclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_slave.request_kind", "u_apb_regs.u_slave.request_index", "u_apb_regs.u_slave.request_write", "u_apb_regs.u_slave.request_wdata"]
reason = "the access is held from before the request rises until the acknowledge returns, and the core takes it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core.acknowledge_rdata"]
reason = "the read data is held from before the acknowledge rises until the request falls, and the slave takes it under the synchronized acknowledge"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at once and is released through a two-flop reset synchronizer in its own clock domain, and rst_n has a second one in the pclk domain; in shift test_mode holds every synchronizer out of reset, so the reset inputs reach no flop there"

# Power over the workload's sustained traffic
# The supply feed points under the SoC's bumps are in signoff/rdoq.power.toml.
[power]
mode = "func"
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
