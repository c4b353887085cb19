# South strip guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bound the strip by the core and the lowest tile
# The registers stay below a band at the spine mouth, where every broadcast bit turns north.
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set guide_top [expr {$strip_top - round($::env(TOP_MOUTH_DEPTH) * $dbu)}]

# Return the first registers reached from some nets, forward to loads or back to drivers
proc first_registers {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set is_output [$iterm isOutputSignal]
        if {($direction eq "forward") == $is_output} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == ($direction eq "forward") && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Buffer the ports here, so that each port's buffers can join its slice
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Find the pin span of each port
set widths {req_valid 1 beat_valid 1 beat_last 1 gnt_valid 1 req_dest 5 req_class 2 beat_data 32}
set spans {}
foreach bterm [$block getBTerms] {
  if {![regexp {^([a-z_]+)\[(\d+)\]$} [$bterm getName] -> bus bit] || ![dict exists $widths $bus]} {
    continue
  }
  set port [expr {$bit / [dict get $widths $bus]}]
  set box [$bterm getBBox]
  if {[dict exists $spans $port]} {
    lassign [dict get $spans $port] x1 x2
    dict set spans $port [list [expr {min($x1, [$box xMin])}] [expr {max($x2, [$box xMax])}]]
  } else {
    dict set spans $port [list [$box xMin] [$box xMax]]
  }
}

# Give each port a slice of the strip right above its own pins
# The slices follow the pin order, so a port's 42 broadcast bits enter the spine side by side and in port order.
# They stay low in the strip, so that each bit crosses the rest of it as one trunk and the pin wires stay short.
set slice_top [expr {[$core yMin] + round($::env(TOP_SLICE_HEIGHT) * $dbu)}]
dict for {port span} $spans {
  lassign $span x1 x2
  set margin [expr {($x2 - $x1) / 84}]
  set region [odb::dbRegion_create $block "port_slice$port"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x1 - $margin}] [$core yMin] [expr {$x2 + $margin}] $slice_top
  set slices($port) $region
}
set port_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ingress\.g_port\\?\[(\d+)\\?\]\.} $name -> port] ||
      [regexp {^u_grant_merge\.gnt_valid\\?\[(\d+)\\?\]} $name -> port]} {
    $slices($port) addInst $inst
    dict set port_members $name 1
  }
}

# Add each port's pin buffers to its slice
foreach bterm [$block getBTerms] {
  if {![regexp {^([a-z_]+)\[(\d+)\]$} [$bterm getName] -> bus bit] || ![dict exists $widths $bus]} {
    continue
  }
  set port [expr {$bit / [dict get $widths $bus]}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![dict exists $port_members [$inst getName]]} {
      $slices($port) addInst $inst
      dict set port_members [$inst getName] 1
    }
  }
}
puts [format "Top: %d ingress, grant and pin buffer cells guided into %d port slices below y %.2f" \
  [dict size $port_members] [dict size $spans] [expr {double($slice_top) / $dbu}]]

# Find the other registers at the south edge
# These are the register block, the reset synchronizers and the test clocking.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(req_valid|req_dest|req_class|beat_|reg_|scan_in|scan_clk)} $name]} {
    lappend inputs [$bterm getNet]
  } elseif {[regexp {^(gnt_valid|req_ready|reg_ack|reg_rdata|scan_out)} $name]} {
    lappend outputs [$bterm getNet]
  }
}
set registers [concat [first_registers $inputs forward] [first_registers $outputs back]]

# Keep them in the strip
set region [odb::dbRegion_create $block south_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $guide_top
set count 0
foreach inst [lsort -unique $registers] {
  if {[dict exists $port_members [$inst getName]]} {
    continue
  }
  $region addInst $inst
  incr count
}
puts [format "Top: %d other registers guided into the south strip" $count]
