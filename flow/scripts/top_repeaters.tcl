# Spine repeaters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TOP_REPEATER_CELL)]
set stub_master [[ord::get_db] findMaster $::env(TOP_STUB_CELL)]
if {$trunk_master eq "NULL" || $stub_master eq "NULL"} {
  utl::error FLW 950 "No repeater cell $::env(TOP_REPEATER_CELL) or $::env(TOP_STUB_CELL)"
}
set site_height [[$trunk_master getSite] getHeight]

# Find the tile rows and the spine between the columns
set rows $::env(TOP_TILE_ROWS)
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x1 [$die xMin]
set spine_x2 [$die xMax]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  regexp {u_tile(\d+)$} [$inst getName] -> number
  set row [expr {$number % $rows}]
  set box [$inst getBBox]
  set row_y($row) [$box yMin]
  if {[$box xMax] < $center} {
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
  } else {
    set spine_x2 [expr {min($spine_x2, [$box xMin])}]
  }
  lappend tiles [list $row $inst]
}

# Put a repeater on a net at a place and return its output net
proc add_repeater {master name input x y} {
  set block [ord::get_db_block]
  set repeater [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_y"]
  [$repeater findITerm A] connect $input
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr {round($x)}] [expr {round($y)}]
  $repeater setPlacementStatus PLACED
  lappend ::spine_outputs $output
  return $output
}

# Return the centre of a terminal in database units
proc term_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the cells of a cone, back from some nets to registers, ports and tiles
proc back_cone {nets} {
  set cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $cells $cell]} {
          continue
        }
        dict set cells $cell 1
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

# Bring the grant merge of each port next to its grant register
# Placed freely, these gates sat among the tiles, and each grant ran south past them and back again.
set moved {}
foreach inst [$block getInsts] {
  if {![string match u_grant_merge.gnt_valid* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell [back_cone [list [[$inst findITerm D] getNet]]] {
    $cell setLocation $x $y
    dict set moved $cell 1
  }
}

# Bring the inverter behind each ingress register next to it
foreach tile $tiles {
  lassign $tile row inst
  foreach iterm [$inst getITerms] {
    if {![regexp {^(req|beat)_} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $moved $cell] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        continue
      }
      set source [[$cell findITerm A] getNet]
      foreach other [$source getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
          $cell setLocation {*}[[$other getInst] getLocation]
          dict set moved $cell 1
        }
      }
    }
  }
}
puts "Top: [dict size $moved] grant merge cells and ingress inverters moved beside their registers"

# Bring the egress and credit pin buffers back to the margin beside their pins
# Global placement pushed some of them out of the narrow margin to the spine side of their tile, so that
# the wire crossed the tile twice.
set core [$block getCoreArea]
set pin_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(egr_|crd_return)} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      continue
    }
    set width [[$cell getMaster] getWidth]
    set x [expr {[$box xMin] < $center ? [$core xMin] : [$core xMax] - $width}]
    $cell setLocation $x [$box yMin]
    incr pin_buffers
  }
}
puts "Top: $pin_buffers egress and credit pin buffers moved beside their pins"

# Bring each lockup latch between tiles to the tile that it feeds
# The latch passes its bit half a cycle late, so the long wire must come ahead of it, not behind it.
set latches 0
foreach inst [$block getInsts] {
  if {![string match g_chain*u_lockup.u_latch [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {![[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [term_center $load] pin_x pin_y
    set x [expr {$pin_x < $center ? $spine_x1 + $site_height : $spine_x2 - 4 * $site_height}]
    $inst setLocation [expr {round($x)}] [expr {round($pin_y)}]
    incr latches
  }
}
puts "Top: $latches lockup latches moved beside the tiles that they feed"

# Group the broadcast pins and the grant pins of the tiles by net
set broadcast {}
set grants {}
foreach tile $tiles {
  lassign $tile row inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(req|beat)_} $pin]} {
      dict lappend broadcast [[$iterm getNet] getName] [list $row $iterm]
    } elseif {[regexp {^gnt_valid} $pin]} {
      lappend grants [list $row $iterm]
    }
  }
}

# Order the broadcast nets by the x of their drivers, which follows the port slices
set nets {}
dict for {name pins} $broadcast {
  set net [$block findNet $name]
  set x [expr {($spine_x1 + $spine_x2) / 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  lappend nets [list $x $net $pins]
}
set nets [lsort -integer -index 0 $nets]

# Give each bit a column of the spine, with its trunk repeaters in a band of each row
set band_rows $::env(TOP_REPEATER_BAND_ROWS)
set columns [expr {([llength $nets] + $band_rows - 1) / $band_rows}]
# The columns keep clear of the spine's edges by TOP_REPEATER_EDGE_INSET: the gcells on an edge lie half over
# the gap to the tiles, with half the tracks, and a first column on the edge overflowed them at the mouth,
# where its bits rise from the strip beside the lockup and grant wires of the lowest tiles (P14).
set inset [expr {round($::env(TOP_REPEATER_EDGE_INSET) * $dbu)}]
set pitch [expr {($spine_x2 - $spine_x1 - 2 * $inset - [$trunk_master getWidth]) / $columns}]

# Raise each column's bands to just below the lowest tile pin of its bits
# Bands at the foot of every row drew 11 mA a supply from 75 x 6.5 um and set the spine's worst drop.
# A column's bits come from neighbouring ports, whose pins lie close together on the tile edge, so the
# raised bands spread over the row's height, and each bit's trunk and stub still run one way, north.
set index 0
foreach entry $nets {
  set column [expr {$index / $band_rows}]
  foreach pin [lindex $entry 2] {
    lassign $pin row iterm
    set height [expr {[lindex [term_center $iterm] 1] - $row_y($row)}]
    if {![info exists column_pin($column)] || $height < $column_pin($column)} {
      set column_pin($column) $height
    }
  }
  incr index
}

# Keep every band 12 rows above the row's foot, clear of the wires that turn into the tiles' lowest pins
set band_step $::env(TOP_REPEATER_BAND_STEP)
set band_height [expr {($band_rows * $band_step + 1) * $site_height}]
for {set column 0} {$column < $columns} {incr column} {
  set band_base($column) [expr {max(12 * $site_height, $column_pin($column) - $band_height)}]
}

# Run each bit's trunk north through one repeater a row
# The trunk repeater of a row drives the next one and a stub repeater level with the row's two pins, so the
# stubs to the tiles stay off the trunk. Neighbouring columns are set a row apart, and a column's stubs are
# spread from it towards the middle of the spine, so that the thin rails of a row never carry several
# repeaters side by side. A stub nearer the middle lengthens only the path to the nearer of its two pins,
# and never beyond the path to the farther one.
set middle [expr {($spine_x1 + $spine_x2 - [$stub_master getWidth]) / 2.0}]
set ::spine_outputs {}
set index 0
foreach entry $nets {
  lassign $entry driver_x net pins
  set column [expr {$index / $band_rows}]
  set slot [expr {$index % $band_rows}]
  set x [expr {$spine_x1 + $inset + $column * $pitch}]
  set offset [expr {$band_base($column) + ($slot * $band_step + 1 + $column % $band_step) * $site_height}]
  set stub_x [expr {$x + ($middle - $x) * ($slot + 0.5) / $band_rows}]
  set row_pins {}
  foreach pin $pins {
    dict lappend row_pins [lindex $pin 0] [lindex $pin 1]
  }
  set feed $net
  foreach row [lsort -integer [dict keys $row_pins]] {
    set feed [add_repeater $trunk_master "spine_trunk${index}_row$row" $feed $x [expr {$row_y($row) + $offset}]]
    set pin_y 0
    foreach iterm [dict get $row_pins $row] {
      set pin_y [expr {max($pin_y, [lindex [term_center $iterm] 1])}]
    }
    set stub [add_repeater $stub_master "spine_stub${index}_row$row" $feed $stub_x $pin_y]
    foreach iterm [dict get $row_pins $row] {
      $iterm disconnect
      $iterm connect $stub
    }
  }
  incr index
}
set broadcast_repeaters [llength $::spine_outputs]

# Bring each grant south through one repeater a row, in the gap below each row
# The first repeater stands at the tile's pin, and the last one drives the grant merge in the strip.
set grant_index 0
foreach grant $grants {
  lassign $grant row iterm
  set net [$iterm getNet]
  set load_x [expr {($spine_x1 + $spine_x2) / 2}]
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      set load_x [lindex [[$other getInst] getLocation] 0]
    }
  }
  set x [expr {min(max($load_x, $spine_x1 + $pitch), $spine_x2 - 2 * $pitch)}]
  lassign [term_center $iterm] pin_x pin_y
  set edge_x [expr {$pin_x < $center ? $spine_x1 + $site_height : $spine_x2 - 2 * [$trunk_master getWidth]}]
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend loads $other
    }
  }
  set feed [add_repeater $trunk_master "grant_return${grant_index}_pin" $net $edge_x $pin_y]
  for {set down $row} {$down >= 0} {incr down -1} {
    set slot [expr {$grant_index % 8}]
    set feed [add_repeater $trunk_master "grant_return${grant_index}_row$down" $feed $x \
      [expr {$row_y($down) - ($slot + 2) * $site_height}]]
  }
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }

  # Leave the last net free, so that the resizer can still size the grant merge behind it
  set ::spine_outputs [lrange $::spine_outputs 0 end-1]
  incr grant_index
}

# Keep the resizer from buffering these nets again
foreach output $::spine_outputs {
  $output setDoNotTouch 1
}
puts [format "Top: %d broadcast repeaters (%s trunk, %s stub) for %d bits, %d columns %.3f um apart" \
  $broadcast_repeaters $::env(TOP_REPEATER_CELL) $::env(TOP_STUB_CELL) $index $columns \
  [expr {double($pitch) / $dbu}]]
puts "Top: [expr {[llength $::spine_outputs] - $broadcast_repeaters + $grant_index}] grant repeaters for $grant_index tile grants"

# Hold the spine nets to their layers
source [file join [file dirname [info script]] top_spine_nets.tcl]
