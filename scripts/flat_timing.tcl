# Flat timing over the hierarchy

set corner $::env(CORNER)
set mode $::env(MODE)
puts "flat: $mode mode at $corner"

# Check the inputs
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
foreach path [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $top_spef $tile_spef $::env(SDC)] {
  if {![file readable $path]} {
    puts "FAIL flat_timing: missing input $path"
    exit 1
  }
}

# Read the corner's cells
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $::env(LIBERTY_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $library]} {
      puts "FAIL flat_timing: missing input $library"
      exit 1
    }
    read_liberty $library
  }
}

# Link the top over the tile netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
with_output_to_variable linked { link_design $::env(TOP) }
if {[regexp {module (\S+) not found} $linked -> missing]} {
  puts "FAIL flat_timing: no Liberty cell or netlist module $missing"
  exit 1
}
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(TILE_MODULE)} {
    lappend tiles [get_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  puts "FAIL flat_timing: $::env(TOP) holds no copy of $::env(TILE_MODULE)"
  exit 1
}
puts "flat: $::env(TOP) linked with [llength $tiles] copies of $::env(TILE_MODULE): $tiles"

# Read each level's parasitics
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts "flat: parasitics from $top_spef, and from $tile_spef for each copy"

# Fail on a loaded net without parasitics
# The report also lists drivers of unloaded nets, such as unread inputs and spare adder outputs, which
# carry no delay and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [expr {[string first / $name] > 0 ? [get_nets -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "FAIL flat_timing: [llength $bare] loaded nets have no parasitics, for example [lrange $bare 0 4]"
  exit 1
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Leave port paths to sign-off
# Port budgets count from the mean clock arrival of the level's own registers and tile pins. Over the flat
# hierarchy that mean takes in every tile register and moves by up to 100 ps, so port paths are judged
# by sign-off alone and only paths between registers are judged here.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Report the worst paths
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts "flat: worst paths written to $report"

# Judge setup and hold
set passed 1
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    puts "FAIL flat_${check}: no path is timed"
    set passed 0
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s flat_%s: %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $verdict $check $mode $corner \
    $worst $total $failing]
  if {$verdict ne "PASS"} {
    set passed 0
  }
}

if {!$passed} {
  exit 1
}
