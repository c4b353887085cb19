# Top repair on the routed layout

# Load the routed top with one round's constraints and the repair's margin, budgets without a reference yet
set ::clock_tree_built 0
set mode $::env(TOP_ECO_MODE)
file copy -force $::env(TOP_ECO_SDC) $::env(RESULTS_DIR)/5_4_eco_$mode.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_4_eco_$mode.sdc
if {$::env(TOP_ECO_MARGIN_SDC) ne ""} {
  read_sdc $::env(TOP_ECO_MARGIN_SDC)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
puts "Eco: $mode mode"

# Time on the routed wires, extracted as sign-off extracts them
# The router's own extraction spreads each wire's coupling along it, while sign-off lumps it at the ends
# of long runs, which made the spine's grant stage about 90 ps slower there. Nets that the repair makes
# take the global route's estimate.
estimate_parasitics -global_routing
read_spef $::env(TOP_ECO_SPEF)

# Count the port budgets from the registers at every corner of the round
source [file join [file dirname [info script]] top_port_reference.tcl]
anchor_port_delays $::env(CORNERS)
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

# Even out the clocks on the extracted wires
# The tree stage balanced the tile pins and the top's late trees on the placement's estimate, which put
# the far tiles' pins up to 100 ps early against sign-off's extraction. Pads go in front of each nearer
# tile's first repeater until its pin is within TOP_CLOCK_STEP of the latest, and the late trees gain or
# lose pads until their sinks sit the tile insertion delay behind that pin, less TOP_CLOCK_LEAD.
source [file join [file dirname [info script]] top_clock_procs.tcl]
set pad_cell $::env(TOP_CLOCK_PAD_CELL)
set rewired_nets {}

# Drive the sinks of a branch without a tree from a full-size buffer
# The last pad of a short lockup branch drives its latches straight, and at BUFx2 their clock slew
# came out at 61 ps at the typical corner, over the 60 ps allowed.
set strong [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {![string match *late_clock_pad* [$inst getName]] || [[$inst getMaster] getName] eq [$strong getName]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > 2} {
    $inst setDoNotTouch 0
    $inst swapMaster $strong
    $inst setDoNotTouch 1
    puts "Eco: [$inst getName] drives $loads clock pins, now a [$strong getName]"
  }
}
set pad_delays {}
foreach inst [$block getInsts] {
  if {[string match *late_clock_pad* [$inst getName]]} {
    set from [clock_arrival [get_full_name [input_pin $inst]] clk slow]
    set to [clock_arrival [$inst getName]/Y clk slow]
    if {$from ne "" && $to ne ""} {
      lappend pad_delays [expr {$to - $from}]
    }
  }
}
set pad_delay [mean $pad_delays]
set tiles [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $::env(TILE_MASTER)"] {get_full_name $inst}]]
set arrivals [lmap tile $tiles {clock_arrival $tile/clk clk slow}]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach tile $tiles arrival $arrivals {
  set count [expr {int(round(($latest - $arrival) / $pad_delay))}]
  if {$count <= 0} {
    continue
  }
  set first [net_driver [[[$block findInst $tile] findITerm clk] getNet]]
  while {[regexp {^BUF} [[[net_driver [[input_iterm $first] getNet]] getMaster] getName]]} {
    set first [net_driver [[input_iterm $first] getNet]]
  }
  unset_dont_touch $first
  for {set index 0} {$index < $count} {incr index} {
    set_dont_touch [insert_buffer -buffer_cell $pad_cell -load_pins [input_pin $first] -buffer_name ${tile}_clock_pad \
      -net_name ${tile}_clock_pad_net]
  }
  set_dont_touch $first
  puts [format "Eco: %s clock pin at %.1f ps, %.1f behind the latest, %d pads of %.1f ps" $tile $arrival \
    [expr {$latest - $arrival}] $count $pad_delay]
}

# Move the late trees to the tiles' registers
# The lockup latches on scan_ph3 go TOP_LAST_PHASE_LOCKUP_DELAY later. In shift they give the credit inputs
# of tiles 3 and 5 their reference, which the early scan enable flop otherwise drags ahead of the tiles.
set view [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(TILE_MASTER)*]
set target [expr {$latest + [tile_insertion_delay $view] - $::env(TOP_CLOCK_LEAD)}]
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile[0-9]+_lockup_clock[0-9]*$} [$inst getName]]} {
    lappend roots $inst
  }
}
foreach name {u_test_clock.u_core_mux.u_select u_test_clock.u_register_mux.u_select} {
  lappend roots [$block findInst $name]
}
foreach root $roots {
  set clock [expr {[string match *register* [$root getName]] ? "reg_clk" : "clk"}]
  set times {}
  set aim $target
  foreach pin [get_fanout -from [get_pins [$root getName]/Y] -endpoints_only] {
    set time [clock_arrival [get_full_name $pin] $clock slow]
    if {$time ne ""} {
      lappend times $time
    }
    if {[clock_arrival [get_full_name $pin] scan_ph3 slow] ne ""} {
      set aim [expr {$target + $::env(TOP_LAST_PHASE_LOCKUP_DELAY)}]
    }
  }
  set mean [mean $times]
  # The top's own trees launch the broadcast up the spine, whose far tiles leave it the least setup margin,
  # so they stand at their aim or up to one pad before it, never after. In P10 the third round rounded
  # 14.9 ps short of the aim up to one 25 ps pad, and the far tiles' broadcast setup fell from -2.9 to -31 ps.
  if {[$root getName] in {u_test_clock.u_core_mux.u_select u_test_clock.u_register_mux.u_select}} {
    set count [expr {int(floor(($aim - $mean) / $pad_delay))}]
  } else {
    set count [expr {int(round(($aim - $mean) / $pad_delay))}]
  }
  set net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$count > 0} {
    foreach load $loads {
      unset_dont_touch $load
    }
    unset_dont_touch $root
    set pads {}
    for {set index 0} {$index < $count} {incr index} {
      lappend pads [insert_buffer -buffer_cell $pad_cell -net [$net getName] -buffer_name late_clock_pad \
        -net_name late_clock_pad_net]
    }
    foreach pad $pads {
      set_dont_touch $pad
    }
    foreach load [concat $loads [list $root]] {
      set_dont_touch $load
    }
  }
  for {set index 0} {$index > $count} {incr index -1} {
    set pad [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match *late_clock_pad* [$pad getName]]} {
      break
    }
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend rewired_nets [[$iterm getNet] getName]
      }
    }
    unset_dont_touch $pad
    remove_buffers [$pad getName]
    set net [[$root findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  puts [format "Eco: late tree of %s at a mean of %.1f ps against %.1f, %+d pads" [$root getName] $mean $aim $count]
}

# Trim the scan enable flop's clock
# The flop leads the eight chain-end latches on scan_ph3 by TOP_SCAN_ENABLE_LEAD, which keeps it inside
# the port skew allowed on the phase and gives the enable tree its time. The routed tree comes out some
# tens of ps off the placement's estimate, so pads in front of its clock buffer are added where the lead
# is too long and taken out where it is too short. The latches open on the falling edge, which sign-off
# takes as their arrival, so the lead counts from that edge.
proc edge_latency {pin clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins $pin]}
  if {![regexp [format {\(%s %s\) r (\S+) f (\S+)} $clock [expr {$edge eq "rise" ? "\\^" : "v"}]] $text -> rising falling]} {
    utl::error FLW 952 "No $edge of $clock at $pin"
  }
  lassign [split [expr {$edge eq "rise" ? $rising : $falling}] :] early late
  return [expr {($early + $late) / 2 - $time}]
}
set enable_flop [get_cells -of_objects [get_fanout -from [get_ports scan_en] -endpoints_only]]
set enable_pin [get_full_name $enable_flop]/CLK
set latch_pins {}
foreach cell [get_fanin -to [get_ports scan_out*] -only_cells] {
  if {[get_full_name $cell] ne "" && [string match DLL* [get_property $cell ref_name]]} {
    lappend latch_pins [get_full_name $cell]/CLK
  }
}
if {[llength $latch_pins] != [llength [get_ports scan_out*]]} {
  utl::error FLW 951 "Found [llength $latch_pins] latches ahead of [llength [get_ports scan_out*]] scan outputs"
}
set lead [expr {[mean [lmap pin $latch_pins {edge_latency $pin scan_ph3 fall}]] - [edge_latency $enable_pin scan_ph3 rise]}]
set clock_buffer [net_driver [[[$block findInst [get_full_name $enable_flop]] findITerm CLK] getNet]]
set pads {}
set inst $clock_buffer
while {[set driver [net_driver [[input_iterm $inst] getNet]]] ne "NULL" && [string match *scan_enable_pad* [$driver getName]]} {
  lappend pads $driver
  set inst $driver
}
if {![llength $pads]} {
  utl::error FLW 950 "No pads in front of [$clock_buffer getName]"
}
set pad_delay [expr {([clock_arrival [get_full_name [input_pin $clock_buffer]] scan_ph3 slow] -
  [clock_arrival [get_full_name [input_pin [lindex $pads end]]] scan_ph3 slow]) / [llength $pads]}]
set change [expr {int(round(($lead - $::env(TOP_SCAN_ENABLE_LEAD)) / $pad_delay))}]
set rewired {}
if {$change < 0} {
  set change [expr {max($change, 1 - [llength $pads])}]
  set removed [lrange $pads 0 [expr {-$change - 1}]]
  set rewired [list [$clock_buffer getName] [[lindex $pads [expr {-$change}]] getName]]
  foreach pad $removed {
    unset_dont_touch $pad
  }
  remove_buffers {*}[lmap pad $removed {$pad getName}]
}
if {$change > 0} {
  unset_dont_touch $clock_buffer
}
for {set index 0} {$index < $change} {incr index} {
  set pad [insert_buffer -buffer_cell $::env(TOP_CLOCK_PAD_CELL) -load_pins [input_pin $clock_buffer] \
    -buffer_name scan_enable_pad -net_name scan_enable_pad_net]
  set_dont_touch $pad
}
set_dont_touch $clock_buffer
puts [format "Eco: scan enable flop %.1f ps ahead of the chain-end latches, aimed at %s, %+d pads of %.1f ps" \
  $lead $::env(TOP_SCAN_ENABLE_LEAD) $change $pad_delay]

# Take out hold cells that failing setup paths do not need
# The tree stage padded some egress and grant paths for hold on estimated wires. On the extracted wires
# their hold has far more slack at every corner, while setup misses. A failing path gives up one such
# cell a round, where the hold slack through it covers the cell's delay and the flow's hold margin.
for {set round 1} {$round <= 4} {incr round} {
  set removed {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set last_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [string match HB* [get_property [get_cells -of_objects $pin] ref_name]] &&
          [get_property $pin direction] eq "output" &&
          [get_property $pin slack_min] > $arrival - $last_arrival + $::env(HOLD_SLACK_MARGIN)} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![$inst isDoNotTouch] && [lsearch -exact $removed $inst] < 0} {
          lappend removed $inst
        }
        break
      }
      set last_arrival $arrival
    }
  }
  if {![llength $removed]} {
    break
  }
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend rewired_nets [[$iterm getNet] getName]
      }
    }
  }
  remove_buffers {*}[lmap inst $removed {$inst getName}]
  puts [format "Eco: round %d took out %d hold cells, worst setup slack now %.1f ps" $round [llength $removed] \
    [worst_slack -max]]
}

# Give the credit inputs a wider hold margin
# In shift each credit pin counts from its tile's phase, which the flow's constraints leave out, and
# sign-off read up to 8 ps less hold there than in functional mode. The repair sees their minimum input
# delay TOP_CREDIT_HOLD_MARGIN early, and still keeps their setup.
if {[dict exists $::port_references clk]} {
  set_input_delay -$::env(TOP_CREDIT_HOLD_MARGIN) -min -add_delay -clock clk \
    -reference_pin [get_pins [dict get $::port_references clk]] [get_ports crd_return*]
}

# Repair the rest
# Hold cells go only where an end misses the hold margin. A repair that also keeps slack in hand at ends
# that meet it padded nearly every egress output again in each round, on paths with 17 ps and more of
# hold (P15).
repair_design_helper
unset_dont_use [get_lib_cells */HB*]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  repair_timing_helper {*}$::env(TOP_ECO_REPAIR_ARGS)
}
detailed_placement

# Drop the wires of every net on a new, resized or moved cell
set touched {}
foreach name $rewired_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && $name ni $rewired &&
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
