# Run steps after global routing on their own, on the database that it wrote
# The database keeps its global routes as guides, which the incremental router
# and the global-route parasitics read back. RDOQ_GRT_POST_STEPS names the steps
# (mend, repair) in order; the global-route stage runs both (grt_post.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] grt_pre.tcl]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach step $::env(RDOQ_GRT_POST_STEPS) {
  source [file join [file dirname [info script]] grt_$step.tcl]
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
