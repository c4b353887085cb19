# Supply sources under the bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)

# Collect the M8 and M9 straps of each supply
foreach name {VDD VSS} {
  set straps($name,M8) {}
  set straps($name,M9) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend straps($name,M8) [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      } elseif {$layer eq "M9"} {
        lappend straps($name,M9) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {![llength $straps($name,M8)] || ![llength $straps($name,M9)]} {
    utl::error FLW 831 "No M8 or M9 strap on $name"
  }
}

# Return the bump centres along one axis of the die
# The array is centred on the die or set half a pitch off it, whichever leaves the narrower margin.
proc bump_axis {low high pitch pad} {
  set center [expr {($low + $high) / 2}]
  set best {}
  foreach phase {0.0 0.5} {
    set first [expr {$center + $phase * $pitch}]
    set first [expr {$first - $pitch * floor(($first - $low - $pad / 2) / $pitch)}]
    set centers {}
    for {set at $first} {$at <= $high - $pad / 2} {set at [expr {$at + $pitch}]} {
      lappend centers $at
    }
    set margin [expr {max([lindex $centers 0] - $low, $high - [lindex $centers end])}]
    if {$best eq "" || $margin < [lindex $best 0]} {
      set best [list $margin $centers]
    }
  }
  return [lindex $best 1]
}
set xs [bump_axis [expr {double([$die xMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] $pitch $pad]
set ys [bump_axis [expr {double([$die yMin]) / $dbu}] [expr {double([$die yMax]) / $dbu}] $pitch $pad]

# Feed each bump at the crossings of its own M8 and M9 straps under its pad
set half [expr {$pad / 2}]
set sources(VDD) {}
set sources(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for {set column 0} {$column < [llength $xs]} {incr column} {
  set x [lindex $xs $column]
  for {set row 0} {$row < [llength $ys]} {incr row} {
    set y [lindex $ys $row]
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach vertical $straps($name,M9) {
      lassign $vertical strap_x y1 y2
      if {abs($strap_x - $x) > $half || $y < $y1 || $y > $y2} {
        continue
      }
      foreach horizontal $straps($name,M8) {
        lassign $horizontal strap_y x1 x2
        if {abs($strap_y - $y) > $half || $strap_x < $x1 || $strap_x > $x2} {
          continue
        }
        lappend sources($name) [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
        incr points
      }
    }
    if {!$points} {
      utl::error FLW 832 [format "No crossing of %s straps under the bump at %.2f %.2f" $name $x $y]
    }
    incr bumps($name)
  }
}

# Write the sources for sign-off
set out [open $::env(TOP_SOURCES_FILE) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \[[join $sources($name) {, }]\]"
  puts [format "Top: %d %s bumps of %.1f um on a %.1f um array, fed at %d strap crossings" $bumps($name) $name \
    $pad $pitch [llength $sources($name)]]
}
close $out
