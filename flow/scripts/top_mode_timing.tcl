# Routed timing of one mode at each corner

# Time each corner in a session of its own
# Sign-off times each corner alone, and the port budgets count from the register nearest that corner's
# mean arrival, which a session of several corners can't follow.
if {[llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  foreach corner $corners {
    puts "Timing: $::env(TOP_ECO_MODE) at $corner in a session of its own"
    set ::env(CORNERS) $corner
    exec $::env(OPENROAD_EXE) -exit -no_splash -threads 1 [info script] >@ stdout 2>@ stderr
  }
  set ::env(CORNERS) $corners
} else {
  # Load the routed top with the mode's constraints, budgets without a reference yet
  set corner $::env(CORNERS)
  set mode $::env(TOP_ECO_MODE)
  set ::clock_tree_built 0
  file copy -force $::env(TOP_ECO_SDC) $::env(RESULTS_DIR)/6_timing_${mode}_$corner.sdc
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_timing_${mode}_$corner.sdc
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef

  # Time the gates as sign-off's timer does
  source $::env(TIMER_INPUTS_HOOK)

  # Count the port budgets from the register nearest the mean arrival, as sign-off reads it at this corner
  source [file join [file dirname [info script]] top_port_reference.tcl]
  anchor_port_delays $corner 1

  # Report the worst setup and hold, with the worst path ends
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set end [get_full_name [get_property $worst endpoint]]
    set start [get_full_name [get_property $worst startpoint]]
    set failing [llength [lmap path $paths {if {[get_property $path slack] >= 0} continue; set path}]]
    puts [format "Timing: %s %s %s worst %.1f ps at %s from %s, %d ends miss" $mode $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $slack $end $start $failing]
  }
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format end -digits 1

  # Write every path end and every hold cell, to set beside sign-off's timing of the same layout
  source [file join [file dirname [info script]] top_timing_dump.tcl]
  write_path_ends $::env(RESULTS_DIR)/6_timing_${mode}_${corner}_ends.tsv
  write_hold_cells $::env(RESULTS_DIR)/6_timing_${mode}_${corner}_hold_cells.tsv hold*
}
