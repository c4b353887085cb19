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

# Add each cell that only a slice's cells drive, such as the inverter behind each broadcast register
# These lost their port's name in synthesis. Left to the strip, the inverters of the western ports stood
# west of the slices, and their bits rose to the spine along its west edge, whose gcells lie half over the
# gap to the tiles and overflowed at the mouth (P14).
set follower_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE" ||
      [$master isSequential]} {
    continue
  }
  set owner ""
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [$driver getRegion] eq "NULL" || ![string match port_slice* [[$driver getRegion] getName]]} {
      set owner ""
      break
    }
    set region_name [[$driver getRegion] getName]
    if {$inputs && $region_name ne $owner} {
      set owner ""
      break
    }
    set owner $region_name
    incr inputs
  }
  if {$owner ne ""} {
    $slices([string range $owner 10 end]) addInst $inst
    dict set port_members [$inst getName] 1
    incr follower_count
  }
}
puts [format "Top: %d cells driven only from one slice guided into it" $follower_count]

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

# Add the rest of the register block, the error flags, the reset synchronizers and the test clocking
# Their inner registers, such as the OUT_ENABLE synchronizers, reach no pin in one step and stood free in
# P10's first runs, at the spine's foot beside the lowest west tile, where their logic crowded the trunks'
# turn into that tile (9 tracks of overflow).
foreach inst [$block getInsts] {
  if {[regexp {^u_(regs|errors|reset|test_clock)\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}

# Keep them in the strip, around and above the port slices
# The slices are regions of their own, closed to the strip's cells. A strip box over the slices let global
# placement put about two thirds of the strip's cells on them, and legalization then moved them all to the
# slices' top edge, a band some 3 um high filled to 100% in which the clock leaves and the register block
# overflowed the global route (P14). The strip's boxes therefore leave the slices out.
set slices_x1 [$core xMax]
set slices_x2 [$core xMin]
foreach port [array names slices] {
  foreach box [$slices($port) getBoundaries] {
    set slices_x1 [expr {min($slices_x1, [$box xMin])}]
    set slices_x2 [expr {max($slices_x2, [$box xMax])}]
  }
}
set region [odb::dbRegion_create $block south_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $slices_x1 $guide_top
odb::dbBox_create $region $slices_x2 [$core yMin] [$core xMax] $guide_top
odb::dbBox_create $region $slices_x1 $slice_top $slices_x2 $guide_top
set count 0
foreach inst [lsort -unique $registers] {
  if {[dict exists $port_members [$inst getName]]} {
    continue
  }
  $region addInst $inst
  incr count
}
puts [format "Top: %d other registers guided into the south strip" $count]

# Keep the logic of the strip's registers in the strip too
# The regions are fences to the placer, so a cell in none of them may stand only outside all of them. The
# synthesized logic next to the slices, the register block and the south pins lost its hierarchy in
# synthesis and so joined no slice: in P9 nearly all of it stood above the strip, in the band at the spine's
# mouth that is kept for the broadcast bits turning north and in the spine's first rows, and crowded their
# turn there (46 tracks of global-route overflow). A cell joins the strip when it is wired to a cell of a
# slice or of the strip, or to a south pin. The buffers of the egress and credit pins on the west and east
# edges and the cells wired to them stay free, since they belong beside those pins, and so do the cells wired
# to tiles and loose cells alone, such as the lockup latches between tiles. The spine's own repeaters and the
# clock structure are built later.
proc is_loose {inst} {
  set master [$inst getMaster]
  expr {[$inst getRegion] eq "NULL" && ![$master isBlock] && ![$inst isFixed] && [$master getType] eq "CORE"}
}
set strip_bottom [expr {[$core yMin] + round($::env(TOP_SLICE_HEIGHT) * $dbu)}]
set side_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [[$bterm getBBox] yMin] < $strip_bottom} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set side_cells [[$iterm getInst] getName] 1
  }
}
set joined {}
set kept 0
foreach inst [$block getInsts] {
  if {![is_loose $inst]} {
    continue
  }
  set beside_pin [dict exists $side_cells [$inst getName]]
  set in_strip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] yMin] < $strip_bottom} {
        set in_strip 1
      }
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $side_cells [$other_inst getName]]} {
        set beside_pin 1
      } elseif {$other_inst ne $inst && [$other_inst getRegion] ne "NULL"} {
        set in_strip 1
      }
    }
  }
  if {$beside_pin || !$in_strip} {
    incr kept
    continue
  }
  lappend joined $inst
}
foreach inst $joined {
  $region addInst $inst
}
puts [format "Top: %d other cells guided into the south strip, %d left free" [llength $joined] $kept]
