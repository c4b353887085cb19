# Tile hold repair on the routed layout
#
# The tile's port budgets count from one reference register, the one nearest the mean clock arrival. The
# flow chose it once after the clock tree, on the placer's wire estimate, and the routed clock wires then
# moved it 3.6 ps off the mean at FF, where sign-off chooses again on the extracted tile: every input read
# 3.3 ps more hold slack in the flow than in sign-off, and the credit inputs kept 1.9 ps of hold against
# the flow's 5 ps margin (run T13). This stage chooses the register again on the routed wires, extracted
# as sign-off extracts them, and pads the ends that then miss the hold margin. It runs in rounds, each on
# the stage TILE_ECO_STAGE and that stage's extracted wires TILE_ECO_SPEF (flow/flow.mk).

# Load the routed and filled tile with its constraints, budgets without a reference yet
set ::clock_tree_built 0
file copy -force $::env(TILE_FLOW_SDC) $::env(RESULTS_DIR)/5_4_eco.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_ECO_STAGE).odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time on the extracted wires; nets that the repair makes take the global route's estimate
estimate_parasitics -global_routing
read_spef $::env(TILE_ECO_SPEF)

# Read the constraints again on the routed tree, which chooses the reference register there
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] top_clock_procs.tcl]
set reference [get_full_name [lindex [at_mean_arrival clk] 3]]
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  puts [format "Eco: reference %s, %s mean %.2f ps, reference %+.2f ps from it" $reference $corner $mean \
    [expr {[clock_arrival $reference clk $corner] - $mean}]]
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 2

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Pad the ends that miss the hold margin
remove_fillers
global_route -start_incremental
if {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || [worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing_helper {*}$::env(TILE_ECO_REPAIR_ARGS)
}
detailed_placement

# Drop the wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report and save, with the reference register chosen here
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
