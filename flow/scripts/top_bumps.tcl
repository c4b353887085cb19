# Supply sources under the bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set center_x [expr {double([$die xMax]) / $dbu / 2}]
set center_y [expr {double([$die yMax]) / $dbu / 2}]
set pitch $::env(TOP_BUMP_PITCH)

# Collect the M9 straps of each supply
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps($name)]} {
    utl::error FLW 831 "No M9 strap on $name"
  }
}

# Walk the bump array from its centre and take the nearest strap of the bump's own supply
set first_x [expr {$center_x - $pitch * floor(($center_x - $core_x1 - 3.0) / $pitch)}]
set first_y [expr {$center_y - $pitch * floor(($center_y - $core_y1 - 3.0) / $pitch)}]
set sources(VDD) {}
set sources(VSS) {}
set column 0
for {set x $first_x} {$x < $core_x2 - 3.0} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y $first_y} {$y < $core_y2 - 3.0} {set y [expr {$y + $pitch}]} {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set best {}
    foreach strap $straps($name) {
      lassign $strap strap_x strap_y1 strap_y2
      if {$y < $strap_y1 || $y > $strap_y2} {
        continue
      }
      set distance [expr {abs($strap_x - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $strap_x]
      }
    }
    if {$best eq "" || [lindex $best 0] > $pitch / 4} {
      utl::error FLW 832 [format "No %s strap under the bump at %.2f %.2f" $name $x $y]
    }
    lappend sources($name) [format {["M9", %.3f, %.3f]} [lindex $best 1] $y]
    incr row
  }
  incr column
}

# Write the sources for sign-off
set out [open $::env(TOP_SOURCES_FILE) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \[[join $sources($name) {, }]\]"
}
close $out
puts "Top: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS bumps written to $::env(TOP_SOURCES_FILE)"
