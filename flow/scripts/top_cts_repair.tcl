# Top repair after the clock tree

# Read the constraints again on the built tree, and count the port budgets from its registers
set ::clock_tree_built 0
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] top_port_reference.tcl]
anchor_port_delays $::env(CORNERS)

# Report the tree before repair
source [file join [file dirname [info script]] top_clock_procs.tcl]
report_clock_levels
report_tns
report_wns
report_worst_slack -min

# Repair slew and load on the moved cells
# The shift counter and the lockup latches now stand far from the buffers that placement gave their nets.
repair_design_helper

# Repair hold at the fast corner and setup at the slow one
# The delay cells are freed for hold. Every ingress pin needs about 50 ps at the fast corner, because its
# minimum input delay of 0 counts from the mean arrival and the 5% derates part the two clock paths.
# Only ends that miss the hold margin are padded: slack kept in hand here is mostly taken back by the
# routed repair's own rounds, which mend what routing changes (224 hold cells fewer, run P18).
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper {*}$::env(TOP_TREE_REPAIR_ARGS)
# The delay cells gather at the pins they pad, several to a pin, and their own pins then crowd the tracks
# above them. Padding on each side keeps them apart when they are legalized, here and in later repairs.
if {[env_var_exists_and_non_empty TOP_HOLD_CELL_PAD] && $::env(TOP_HOLD_CELL_PAD) > 0} {
  set_placement_padding -masters [get_lib_cells */HB*] -left $::env(TOP_HOLD_CELL_PAD) \
    -right $::env(TOP_HOLD_CELL_PAD)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_levels
report_tns
report_wns
report_worst_slack -min
