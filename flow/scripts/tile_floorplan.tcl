# Tile floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the keep-out corner on the site and row grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set keepout [expr {round($::env(TILE_KEEPOUT) * $dbu)}]
set keepout_x1 [expr {[$core xMin] + ([$die xMax] - $keepout - [$core xMin]) / $site_width * $site_width}]
set keepout_y1 [expr {[$core yMin] + ([$die yMax] - $keepout - [$core yMin]) / $row_height * $row_height}]
set keepout_x2 [$die xMax]
set keepout_y2 [$die yMax]
puts [format "Tile: keep-out %.3f %.3f %.3f %.3f" [expr {double($keepout_x1) / $dbu}] \
  [expr {double($keepout_y1) / $dbu}] [expr {double($keepout_x2) / $dbu}] [expr {double($keepout_y2) / $dbu}]]

# Block placement in the keep-out
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

# Block every tile layer in the keep-out
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Shorten the rows that run into the keep-out
# The row just below it is shortened too, because the keep-out cuts the rail along its upper edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_count [expr {($keepout_x1 - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $site_count $site_width
}

# Place the pins
source [file join [file dirname [info script]] tile_pins.tcl]
