# Top clock tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_top_repair.odb 3_6_top_repair.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Build the clock structure and the trees
source [file join [file dirname [info script]] top_clock.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_0_top_clock.odb

# Repair and save the stage
source_step_tcl POST CTS
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
write_def $::env(RESULTS_DIR)/4_1_cts.def
