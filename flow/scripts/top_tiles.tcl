# Tile placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]

# Find the tiles and their numbers
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  if {![regexp {u_tile(\d+)$} [$inst getName] -> number]} {
    utl::error FLW 811 "Tile [$inst getName] has no number in its name"
  }
  lappend tiles [list $number $inst]
}
set rows $::env(TOP_TILE_ROWS)
if {[llength $tiles] != 2 * $rows} {
  utl::error FLW 812 "Found [llength $tiles] tiles, expected [expr {2 * $rows}]"
}

set tile_master [[ord::get_db] findMaster $::env(TILE_MASTER)]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set west_x [expr {$core_x1 + $::env(TOP_OUTER_MARGIN)}]
set east_x [expr {$west_x + $tile_width + $::env(TOP_SPINE_WIDTH)}]
set south_y [expr {$core_y1 + $::env(TOP_SOUTH_STRIP)}]
set row_pitch [expr {$tile_height + $::env(TOP_TILE_GAP)}]

# Step the tiles in y by a whole number of every horizontal pin layer's track pitch
# The tile's pins sit on its own tracks, so a tile off that step fails pin alignment (MPL-0005).
set y_step 1
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
        continue
      }
      set pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
      set a $y_step
      set b $pitch
      while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
      }
      set y_step [expr {$y_step * $pitch / $a}]
    }
  }
}
puts [format "Top: tiles stepped in y by %.3f um" [expr {double($y_step) / $dbu}]]

# Place the west column as drawn and the east column mirrored about the y axis
# Tiles 0 to 3 run south to north in the west column, 4 to 7 in the east, so every spine edge faces the spine.
foreach tile [lsort -integer -index 0 $tiles] {
  lassign $tile number inst
  set row [expr {$number % $rows}]
  set y_dbu [expr {round(($south_y + $row * $row_pitch) * $dbu / $y_step) * $y_step}]
  set y [expr {double($y_dbu) / $dbu}]
  if {$number < $rows} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  }
  set box [$inst getBBox]
  puts [format "Top: %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
