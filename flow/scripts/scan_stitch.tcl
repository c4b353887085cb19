# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Find the terminal of a chain end, a port or an instance pin
proc chain_end {name} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 920 "No instance for the chain end $name"
    }
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    utl::error FLW 921 "No terminal for the chain end $name"
  }
  return $term
}

# Return the location of a terminal in microns
proc term_location {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$term getTypeName] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
  set location [[$term getInst] getLocation]
  return [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}

# Trace a clock net back through buffers, inverters and clock gates to its source
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return unclocked
}

# Remove drivers left with no load, such as the tie cells of the scan outputs
proc sweep_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep_net $input
  }
}

# Collect the scan flops with their clock sources
set segments {}
foreach inst [$block getInsts] {
  set scan_in_term [$inst findITerm SI]
  if {$scan_in_term eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {[$scan_in_term getNet] ne "NULL"} {
    utl::error FLW 922 "[$inst getName] is stitched already"
  }
  set location [$inst getLocation]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend segments $source [list [$inst getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}

# Order the segments by clock source
set segment_order {}
foreach pattern [concat $::env(SCAN_SEGMENTS) *] {
  foreach source [lsort [dict keys $segments]] {
    if {[string match $pattern $source] && [lsearch -exact $segment_order $source] < 0} {
      lappend segment_order $source
    }
  }
}

# Deal each segment's flops out in slabs along y, spreading remainders so the chains stay within one flop
set chains [lrepeat $chain_count {}]
set next_extra 0
foreach source $segment_order {
  set flops [lsort -real -index 2 [dict get $segments $source]]
  set base [expr {[llength $flops] / $chain_count}]
  set extra [expr {[llength $flops] % $chain_count}]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size $base
    if {($chain - $next_extra + $chain_count) % $chain_count < $extra} {
      incr size
    }
    set slab [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    lset chains $chain [concat [lindex $chains $chain] [list [list $source $slab]]]
  }
  set next_extra [expr {($next_extra + $extra) % $chain_count}]
}

# Order a slab as a U, out along its lower half from the chain's side and back along the upper half
proc slab_order {slab from_x column_width} {
  set slab [lsort -real -index 2 $slab]
  set half [expr {[llength $slab] / 2}]
  set order {}
  foreach part [list [lrange $slab 0 [expr {$half - 1}]] [lrange $slab $half end]] \
      outward {1 0} {
    set columns {}
    foreach flop $part {
      set distance [expr {abs([lindex $flop 1] - $from_x)}]
      dict lappend columns [expr {int($distance / $column_width)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$outward} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set column [lsort -real -index 2 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend order {*}$column
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# Stitch each chain from its input through its segments to its output
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain NUMBER FROM TO LENGTH INVERSION SEGMENTS, then KIND INSTANCE INVERTED for each cell from the input"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set from_name [format $::env(SCAN_CHAIN_FROM) $chain]
  set to_name [format $::env(SCAN_CHAIN_TO) $chain]
  set from_term [chain_end $from_name]
  set to_term [chain_end $to_name]
  set from_x [lindex [term_location $from_term] 0]

  set net [$from_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_in"]
    $from_term connect $net
  }
  set position 0
  set wire 0.0
  set last_place [term_location $from_term]
  set last_clock "NULL"
  set last_source ""
  set cells {}
  set segment_list {}
  foreach segment [lindex $chains $chain] {
    lassign $segment source slab
    if {![llength $slab]} {
      continue
    }

    # Put a lockup latch on the launching clock where the chain changes clock
    if {$last_clock ne "NULL" && $source ne $last_source} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $last_clock
      set net [odb::dbNet_create $block "scan_lockup${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$last_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend cells [list lockup [$latch getName] 0]
      incr lockups
    }

    foreach flop [slab_order $slab $from_x 2.0] {
      set inst [$block findInst [lindex $flop 0]]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $output connect $net
      }
      incr position
      lappend cells [list flop [$inst getName] [expr {$position % 2}]]
      set wire [expr {$wire + abs([lindex $flop 1] - [lindex $last_place 0]) + abs([lindex $flop 2] - [lindex $last_place 1])}]
      set last_place [lrange $flop 1 2]
      set last_inst $inst
    }
    set last_clock [[$last_inst findITerm CLK] getNet]
    set last_source $source
    lappend segment_list "$source:[llength $slab]"
  }

  # Hand the chain's last output to its end
  set old_net [$to_term getNet]
  if {$old_net ne "NULL"} {
    $to_term disconnect
    sweep_net $old_net
  }

  # Drive an output port through a buffer of its own
  # Sweeping the tie cell above also removed the port buffer that the floorplan had put there.
  if {[$to_term getTypeName] eq "dbBTerm"} {
    lassign $::env(SCAN_PORT_BUFFER) buffer_cell buffer_input buffer_output
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer$chain"]
    [$buffer findITerm $buffer_input] connect $net
    set net [odb::dbNet_create $block "scan_chain${chain}_out"]
    [$buffer findITerm $buffer_output] connect $net
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  $to_term connect $net

  set inversion [expr {$position % 2 ? "inverting" : "true"}]
  puts $chain_file "chain $chain $from_name $to_name $position $inversion [join $segment_list ,]"
  foreach cell $cells {
    puts $chain_file "  [join $cell { }]"
  }
  puts [format "Scan: chain %d, %d flops, %s, %s, %.0f um from flop to flop" $chain $position $inversion \
    [join $segment_list ,] $wire]
}
close $chain_file
puts "Scan: $lockups lockup latches, chains in $::env(SCAN_CHAIN_FILE)"
