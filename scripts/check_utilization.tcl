# Routed tile utilization

# Check the inputs
set layout $::env(UTILIZATION_LAYOUT)
set lefs $::env(UTILIZATION_LEFS)
foreach path [concat $lefs [list $layout]] {
  if {![file readable $path]} {
    puts "FAIL utilization: missing input $path"
    exit 1
  }
}

# Load the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "utilization: [$block getName] from $layout, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Find the keep-out at the spine-side north corner
# The hard placement blockage that holds the corner is taken as drawn, because the floorplan snaps the
# nominal square outward to the rows and sites.
set keepout_size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] &&
      [$box getDX] >= $keepout_size && [$box getDY] >= $keepout_size} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  puts "FAIL utilization: no hard placement blockage of $::env(KEEPOUT_SIZE) um or more holds the spine-side north corner"
  exit 1
}
puts [format "utilization: keep-out %.3f x %.3f um at the spine-side north corner" \
  [expr {[$keepout getDX] / double($dbu)}] [expr {[$keepout getDY] / double($dbu)}]]

# Take the keep-out off the core
set overlap_x [expr {max(0, min([$core xMax], [$keepout xMax]) - max([$core xMin], [$keepout xMin]))}]
set overlap_y [expr {max(0, min([$core yMax], [$keepout yMax]) - max([$core yMin], [$keepout yMin]))}]
set free_area [expr {(double([$core dx]) * [$core dy] - double($overlap_x) * $overlap_y) / $dbu / $dbu}]

# Sum the cells but fill, decap and tap
set cell_area 0.0
set cell_count 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} {
    incr left_out
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
puts [format "utilization: %d cells of %.1f um2 on %.1f um2 of free core, %d fill, decap and tap cells left out" \
  $cell_count $cell_area $free_area $left_out]

# Judge the figure
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set utilization [expr {$cell_area / $free_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.1f%% of the core outside the keep-out, target %.0f%% within %.0f points" \
  $verdict [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
if {$verdict ne "PASS"} {
  exit 1
}
