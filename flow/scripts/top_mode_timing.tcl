# Routed timing of one mode at each corner

set ::clock_tree_built 1
set mode $::env(TOP_ECO_MODE)
file copy -force $::env(TOP_ECO_SDC) $::env(RESULTS_DIR)/6_timing_$mode.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_timing_$mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report the worst setup and hold at each corner, with the worst path ends
foreach corner {slow typical fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set failing [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1]
    puts [format "Timing: %s %s %s worst %.1f ps, %d ends miss" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $worst [llength $failing]]
  }
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
}
