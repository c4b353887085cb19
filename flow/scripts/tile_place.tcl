# Tile placement bands and scan stitching

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]

# Read the bands, x as shares of the core width from the outer (west) edge
set bands {outer column spine}
foreach band $bands {
  set setting $::env(TILE_BAND_[string toupper $band])
  dict set band_x1 $band [expr {[$core xMin] + round([lindex $setting 0] * $core_width)}]
  dict set band_x2 $band [expr {[$core xMin] + round([lindex $setting 1] * $core_width)}]
  dict set patterns $band [lrange $setting 2 end]
  dict set moved $band 0
  dict set members $band 0
}

# Pull each register that lies outside its band to the band's nearer edge
# The placer's regions are fences closed to every other cell, and fences sized from the logic cones raised
# the placed wire by half, so the bands are only starting places for another round of placement.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  foreach band $bands {
    set matched 0
    foreach pattern [dict get $patterns $band] {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    dict incr members $band
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x1 [dict get $band_x1 $band]
    set x2 [expr {[dict get $band_x2 $band] - $width}]
    if {$x < $x1 || $x > $x2} {
      $inst setLocation [expr {min(max($x, $x1), $x2)}] $y
      dict incr moved $band
    }
    break
  }
}
foreach band $bands {
  puts "Tile: band $band holds [dict get $members $band] registers, [dict get $moved $band] moved into it"
}

# Spread the cells again from the banded start
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
estimate_parasitics -placement

# Stitch the chains on the final places
source [file join [file dirname [info script]] scan_stitch.tcl]
