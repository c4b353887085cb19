# Placed timing of the top's own stages

# Estimate wires from placement, or from the global route when the spine step has run one
if {![info exists ::top_parasitics]} {
  set ::top_parasitics placement
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_top_repair.odb 3_6_top_repair.sdc
estimate_parasitics -$::top_parasitics
puts "Top: timing with wires estimated from $::top_parasitics"
set corner slow

# Report the worst and total negative slack over the paths of one stage
proc report_stage {label paths} {
  set worst ""
  set total 0.0
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr count
  }
  if {$worst eq ""} {
    puts "Top: $label has no timed path"
    return
  }
  puts [format "Top: %-24s endpoints %5d  WNS %8.1f ps  TNS %10.1f ps  worst %s -> %s" $label $count \
    $worst $total [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
}

# Collect the tile pins
set tile_inputs {}
set tile_others {}
foreach pin [get_pins -quiet -filter "direction == input" u_tile*/*] {
  set name [get_full_name $pin]
  if {[regexp {/(req|beat)_} $name]} {
    lappend tile_inputs $pin
  } elseif {![regexp {/clk$} $name]} {
    lappend tile_others $pin
  }
}
set tile_grants [get_pins -quiet u_tile*/gnt_valid*]
set tile_egress [get_pins -quiet -filter "direction == output" u_tile*/egr_*]
set tile_credits [get_pins -quiet u_tile*/crd_return*]
set count 100000

# Time the spine stages and the straight egress and credit paths
report_stage "ingress to tiles" [find_timing_paths -to $tile_inputs -corner $corner -path_delay max \
  -group_path_count $count -endpoint_path_count 1]
report_stage "other tile inputs" [find_timing_paths -to $tile_others -corner $corner -path_delay max \
  -group_path_count $count -endpoint_path_count 1]
report_stage "tiles to grant register" [find_timing_paths -from $tile_grants -corner $corner -path_delay max \
  -group_path_count $count -endpoint_path_count 1]
report_stage "tiles to egress pins" [find_timing_paths -from $tile_egress -corner $corner -path_delay max \
  -group_path_count $count -endpoint_path_count 1]
report_stage "credit pins to tiles" [find_timing_paths -to $tile_credits -corner $corner -path_delay max \
  -group_path_count $count -endpoint_path_count 1]

# Show the worst spine path and the whole top
report_checks -to $tile_inputs -corner $corner -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -to $tile_others -corner $corner -path_delay max -digits 1
report_checks -from $tile_grants -corner $corner -path_delay max -digits 1
report_tns
report_wns
report_worst_slack -min

# Count the cells
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|INV)} [$master getName]]} {
    incr buffers
  }
}
puts "Top: $cells cells without tiles and taps, $buffers of them buffers and inverters"
