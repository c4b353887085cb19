# Setup repair of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] top_spine_nets.tcl]

# Repair setup on the placement's wires
# Only the cells of failing paths are changed. A repair of the whole netlist resized 26,000 cells and moved
# 12,600 of them to another threshold, which left 29% of the top's cells on SLVT.
estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup {*}$::env(TOP_SETUP_REPAIR_ARGS)

# Legalize and save the stage
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
orfs_write_db $::env(RESULTS_DIR)/3_6_top_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_6_top_repair.sdc
write_def $::env(RESULTS_DIR)/3_6_top_repair.def
