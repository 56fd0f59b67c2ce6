# Synthesis of rdoq

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Count cells by module
# The hierarchy is mapped once without flattening, so that each unit's size can be
# compared with its plan. The flat netlist below is what the flow uses.
if { [env_var_equals RDOQ_MODULE_COUNT 1] } {
  design -save elaborated
  synth -top $::env(DESIGN_NAME) -run :fine {*}[env_var_or_empty SYNTH_ARGS]
  synth -top $::env(DESIGN_NAME) -run fine:check -noabc
  dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
  abc {*}$lib_args {*}$lib_dont_use_args
  opt_clean -purge
  tee -o $::env(REPORTS_DIR)/synth_module_cells.txt stat {*}$lib_args
  design -load elaborated
}

# Elaborate and flatten
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}[env_var_or_empty SYNTH_ARGS]

# Check for memories left as flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print

# Keep register names
renames -wire
opt -purge

# Infer clock gates
# SE is tied low here and joined to scan_en by the scan insertion after the floorplan.
if { [env_var_exists_and_non_empty RDOQ_CLOCK_GATE_MIN_FLOPS] } {
  clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(RDOQ_CLOCK_GATE_MIN_FLOPS)
}

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
