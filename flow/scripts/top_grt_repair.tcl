# Top repair on the global routes

source [file join [file dirname [info script]] top_clock_procs.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
estimate_parasitics -global_routing
report_clock_levels
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Return the pads between a top register's clock pin and its multiplexer, multiplexer side first
proc pad_chain {clock} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      break
    }
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set pads {}
  while {[set driver [net_driver $net]] ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    if {[string match *late_clock_pad* [$driver getName]]} {
      set pads [linsert $pads 0 $driver]
    }
    set net [[input_iterm $driver] getNet]
  }
  return $pads
}

# Even out the top's trees again on the routed wires
# The routed clock nets of the top's trees come out slower than the placement's estimate, while the spine
# repeaters hardly change, so pads come out of the core and register trees, one at a time, until each tree
# is within half a pad of its aim.
set view [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(TILE_MASTER)*]
set latest [tcl::mathfunc::max {*}[lmap inst [get_cells -filter "ref_name == $::env(TILE_MASTER)"] {
  clock_arrival [get_full_name $inst]/clk clk slow}]]
set target [expr {$latest + [tile_insertion_delay $view] - $::env(TOP_CLOCK_LEAD)}]
foreach clock {clk reg_clk} {
  set pads [pad_chain $clock]
  set mean [mean [top_latencies $clock slow]]
  set start $mean
  set removed 0
  set step 0.0
  while {[llength $pads] && $mean - $target > $step / 2} {
    set pad [lindex $pads 0]
    set pads [lrange $pads 1 end]
    unset_dont_touch $pad
    remove_buffers [$pad getName]
    estimate_parasitics -global_routing
    set before $mean
    set mean [mean [top_latencies $clock slow]]
    set step [expr {$before - $mean}]
    incr removed
  }
  puts [format "Clock: %s tree from a mean of %.1f ps to %.1f against %.1f, %d pads taken out" $clock $start \
    $mean $target $removed]
}

# Swap the cells of failing paths to SLVT
# The spine stages reach the far tiles only with SLVT repeaters once the routed wires and the late top tree
# are counted. Flops and the hand-built clock cells keep their threshold.
set tech_db [ord::get_db]
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL" || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] ||
          [$inst isDoNotTouch]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
        continue
      }
      set master [$tech_db findMaster $faster]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  estimate_parasitics -global_routing
  puts [format "Slack: round %d swapped %d cells to SLVT, worst setup slack now %.1f ps" $round $swapped [worst_slack -max]]
  if {!$swapped} {
    break
  }
}

# Repair what still misses
# The repair is skipped where every path meets, because it would also buffer long nets against crosstalk,
# which no limit asks for.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing_helper {*}$::env(TOP_TREE_REPAIR_ARGS)
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing

# Report the clocks and the slack on the routed wires
report_clock_levels
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
