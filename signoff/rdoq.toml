# Halimede RDOQ sign-off
include = "signoff/rdoq.limits.toml"
design = "design.json"

# Flow results
[files]
synth = "build/flow/results/asap7/rdoq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rdoq/base/6_final.odb"
gds = "build/flow/results/asap7/rdoq/base/6_final.gds"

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

# Power
[power]
mode = "func"
workload = "test=workload"
