# Top outline from the tile

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tile master and the row site
set tile_master [$db findMaster $::env(TILE_MASTER)]
if {$tile_master eq "NULL"} {
  utl::error FLW 801 "No master $::env(TILE_MASTER) in the libraries"
}
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add the columns, the spine and the outer margins
set core_width [expr {2 * ($::env(TOP_OUTER_MARGIN) + $tile_width) + $::env(TOP_SPINE_WIDTH)}]
set rows $::env(TOP_TILE_ROWS)
set core_height [expr {$::env(TOP_SOUTH_STRIP) + $rows * $tile_height + ($rows - 1) * $::env(TOP_TILE_GAP) \
  + $::env(TOP_NORTH_MARGIN)}]

# Snap the core to whole sites and rows
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set margin $::env(TOP_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top: tile %.3f x %.3f um, spine %.2f um" $tile_width $tile_height $::env(TOP_SPINE_WIDTH)]
puts [format "Top: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
