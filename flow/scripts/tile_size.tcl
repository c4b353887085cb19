# Tile outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Grow it for scan flops, the clock tree and repair
set placed_area $cell_area
foreach factor $::env(TILE_CELL_GROWTH) {
  set placed_area [expr {$placed_area * $factor}]
}

# Size the core so the area outside the keep-out meets the utilization
set keepout $::env(TILE_KEEPOUT)
set margin $::env(TILE_CORE_MARGIN)
set free_area [expr {$placed_area / $::env(TILE_UTILIZATION)}]
set core_area [expr {$free_area + $keepout * $keepout}]
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set core_height [expr {$core_width * $::env(TILE_ASPECT)}]

# Snap the core to whole groups of eight sites and eight rows, which are also whole M4 tracks
set x_step [expr {8 * $site_width}]
set y_step [expr {8 * $row_height}]
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {ceil($core_height / $y_step) * $y_step}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Tile: synthesized area %.1f um2, placed estimate %.1f um2" $cell_area $placed_area]
puts [format "Tile: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
