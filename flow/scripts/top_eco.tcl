# Top repair on the routed layout

# Load the routed top with one round's constraints
set ::clock_tree_built 1
set mode $::env(TOP_ECO_MODE)
file copy -force $::env(TOP_ECO_SDC) $::env(RESULTS_DIR)/5_4_eco_$mode.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_4_eco_$mode.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
puts "Eco: $mode mode"

# Time on the extracted wires of the last final layout
# Nets that the repair makes take the global route's estimate.
estimate_parasitics -global_routing
if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, load, setup and hold where they miss
# The delay cells are freed only after the slew repair, which would otherwise use them as buffers. Setup
# repair changes only the cells of failing paths, and is left out where every path meets.
remove_fillers
global_route -start_incremental
repair_design_helper
unset_dont_use [get_lib_cells */HB*]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  repair_timing_helper {*}$::env(TOP_SETUP_REPAIR_ARGS)
}
detailed_placement

# Drop the wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "Eco: wires of [dict size $touched] nets dropped"
global_route -end_incremental

# Route the changes in detail and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
