# Top scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Find the scan enable, the one net on every tile's scan_en
set enable_net [[[$block findInst u_tile0] findITerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  utl::error FLW 940 "No net on u_tile0/scan_en"
}
puts "Scan: enable net [$enable_net getName]"

# Swap each plain flop for its scan twin in place
# The counter and the scan enable flop clear asynchronously and have no twin, so they stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|DLL|DHL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 941 "No scan twin for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus PLACED
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}
puts "Scan: $swapped flops swapped, [llength $kept] kept off the chains"
foreach name $kept {
  puts "Scan: not scanned $name"
}

# Trace a clock pin back through buffers and inverters to the cell that selects its clock
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return unclocked
}

# Sort the scan flops by clock tree
set segments {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend segments [clock_source [[$inst findITerm CLK] getNet]] \
    [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set segment_order [lsort [dict keys $segments]]
set register_segments [lsearch -all -inline -glob $segment_order *register*]
set core_segments [lsearch -all -inline -not -glob $segment_order *register*]
set segment_order [concat $core_segments $register_segments]
foreach source $segment_order {
  puts "Scan: segment $source, [llength [dict get $segments $source]] flops"
}

# Order a slab in columns 2 um wide, up one column and down the next
proc slab_order {slab} {
  set columns {}
  foreach flop $slab {
    dict lappend columns [expr {int(floor([lindex $flop 1] / 2.0))}] $flop
  }
  set order {}
  set upward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# Deal each segment out in slabs along x, spreading remainders so the chains stay within one flop
set chains [lrepeat $chain_count {}]
set next_extra 0
foreach source $segment_order {
  set flops [lsort -real -index 1 [dict get $segments $source]]
  set base [expr {[llength $flops] / $chain_count}]
  set extra [expr {[llength $flops] % $chain_count}]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size $base
    if {($chain - $next_extra + $chain_count) % $chain_count < $extra} {
      incr size
    }
    set slab [slab_order [lrange $flops $start [expr {$start + $size - 1}]]]
    incr start $size
    lset chains $chain [concat [lindex $chains $chain] [list [list $source $slab]]]
  }
  set next_extra [expr {($next_extra + $extra) % $chain_count}]
}

# Keep a synchronizer's first stage off the end of a part
# Its output would otherwise reach a lockup on another clock tree, which crossing checks refuse.
proc end_off_synchronizer {part chain source} {
  set last [expr {[llength $part] - 1}]
  set swap $last
  while {$swap >= 0 && [string match *.meta* [lindex $part $swap 0]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 942 "Chain $chain has only synchronizer first stages in a part of $source"
  }
  if {$swap != $last} {
    set held [lindex $part $last]
    lset part $last [lindex $part $swap]
    lset part $swap $held
  }
  return $part
}

# Put the register domain between two halves of the core domain
# scan_in then reaches a core flop, which its budget on clk can meet, and the last top flop shares the
# core clock with the lockup latch ahead of the tiles. Each chain keeps the flops that it was dealt.
set stitch_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first {}
  set middle {}
  set last {}
  foreach segment [lindex $chains $chain] {
    lassign $segment source slab
    if {$source in $register_segments} {
      lappend middle [list $source [end_off_synchronizer $slab $chain $source]]
      continue
    }
    set half [expr {([llength $slab] + 1) / 2}]
    lappend first [list $source [end_off_synchronizer [lrange $slab 0 [expr {$half - 1}]] $chain $source]]
    lappend last [list $source [end_off_synchronizer [lrange $slab $half end] $chain $source]]
  }
  lappend stitch_order [concat $first $middle $last]
}

# Stitch chain k from scan_in[k] through its parts to the top lockup
# The lockup's input net is the one that scan_in[k] drives, through its port buffer.
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set top_chains {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end_name "g_chain\\\[$chain\\\].u_top_lockup.u_latch"
  set end_inst [$block findInst $end_name]
  if {$end_inst eq "NULL"} {
    utl::error FLW 943 "No lockup $end_name"
  }
  set end_term [$end_inst findITerm D]
  set net [$end_term getNet]
  $end_term disconnect
  set cells {}
  set segment_list {}
  set position 0
  set last_inst ""
  foreach segment [lindex $stitch_order $chain] {
    lassign $segment source slab
    if {![llength $slab]} {
      continue
    }

    # Hold the bit on the launching clock where the chain leaves one clock tree for another
    if {$last_inst ne ""} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$last_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend cells [list latch [$latch getName] [expr {$position % 2}]]
      incr lockups
    }

    foreach flop $slab {
      set inst [$block findInst [lindex $flop 0]]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_top${chain}_$position"]
        $output connect $net
      }
      incr position
      lappend cells [list flop [$inst getName] [expr {$position % 2}]]
      set last_inst $inst
    }
    lappend segment_list "$source:[llength $slab]"
  }
  $end_term connect $net
  lappend top_chains [list $chain $position [expr {$position % 2}] $segment_list $cells $end_name]
  puts "Scan: top chain $chain, $position flops, [join $segment_list { }]"
}
puts "Scan: $lockups lockup latches between clock trees"

# Read the tile chains
set tile_chains {}
set file [open $::env(TILE_VIEWS)/xbr_tile_chains.txt r]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+) (\S+)} $line -> chain length inversion]} {
    dict set tile_chains $chain [list $length $inversion]
  }
}
close $file

# Write the chains of the whole block, tiles in the order in which their phases fire
set tile_order {0 6 1 7 2 4 3 5}
set tile_phases {0 scan_ph0 6 scan_ph0 1 scan_ph1 7 scan_ph1 2 scan_ph2 4 scan_ph2 3 scan_ph3 5 scan_ph3}
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# chain NUMBER FROM TO LENGTH INVERSION, then SEGMENT NAME LENGTH INVERSION PHASE and LOCKUP NAME PHASE\
 in shift order, then KIND INSTANCE INVERTED for each cell of the top's own segments"
foreach top_chain $top_chains {
  lassign $top_chain chain top_length top_inversion segment_list cells end_name
  set length $top_length
  set inversion $top_inversion
  set lines {}
  foreach segment $segment_list {
    lassign [split $segment :] source count
    lappend lines "  segment top.$source $count [expr {$count % 2 ? "inverting" : "true"}] scan_ph0"
  }
  lappend lines "  lockup $end_name scan_ph0"
  foreach tile $tile_order {
    if {![dict exists $tile_chains $chain]} {
      utl::error FLW 944 "No tile chain $chain in $::env(TILE_VIEWS)/xbr_tile_chains.txt"
    }
    lassign [dict get $tile_chains $chain] tile_length tile_inversion
    set phase [dict get $tile_phases $tile]
    lappend lines "  segment u_tile$tile.chain$chain $tile_length $tile_inversion $phase"
    lappend lines "  lockup g_chain\\\[$chain\\\].g_tile\\\[[lsearch $tile_order $tile]\\\].u_lockup.u_latch $phase"
    incr length $tile_length
    if {$tile_inversion eq "inverting"} {
      set inversion [expr {!$inversion}]
    }
  }
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$inversion ? "inverting" : "true"}]"
  puts $out [join $lines \n]
  foreach cell $cells {
    puts $out "  [join $cell { }]"
  }
}
close $out
puts "Scan: chains written to $::env(SCAN_CHAIN_FILE)"
