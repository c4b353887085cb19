# Tile abstract and timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set routed [file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]
set tree_built [expr {[string index $::env(ABSTRACT_SOURCE) 0] >= 4}]

# Read the constraints without the input drivers, which the view would count into every arc
set ::abstract_views 1
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the routed tile's own parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# Write the view with no source latency, since the top's tree supplies it
# The tile's own insertion delay stays in every arc.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/xbr_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/xbr_tile.lef
puts "Tile: abstract of $::env(ABSTRACT_SOURCE) at the $corner corner in $::env(RESULTS_DIR)"
