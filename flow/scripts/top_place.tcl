# South strip guide

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bound the strip by the core and the lowest tile
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}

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

# Find the registers at the south edge
# These are the ingress and grant registers, the register block and the test clocking.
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
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
set count 0
foreach inst [lsort -unique $registers] {
  $region addInst $inst
  incr count
}
puts [format "Top: %d registers guided into the south strip below y %.2f" $count [expr {double($strip_top) / $dbu}]]
