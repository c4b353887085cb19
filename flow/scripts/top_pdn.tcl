# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine between the tile columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set spine_x1 [expr {double([$die xMin]) / $dbu}]
set spine_x2 [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / $dbu < $center} {
    set spine_x1 [expr {max($spine_x1, double([$box xMax]) / $dbu)}]
  } else {
    set spine_x2 [expr {min($spine_x2, double([$box xMin]) / $dbu)}]
  }
}

# Set the M5 pairs on the spine's middle or half a pitch off, whichever brings its edges nearer a pair
# The rails are thin, and repeaters at the spine's edges drop several mV on rails 5 um long.
set m5_pitch $::env(TOP_M5_PITCH)
set m5_pair [expr {2 * 0.12 + 0.072}]
set middle [expr {($spine_x1 + $spine_x2) / 2}]
set best {}
foreach phase {0.0 0.5} {
  set steps [expr {floor(($middle - $spine_x1 - $m5_pair) / $m5_pitch - $phase)}]
  set gap [expr {$middle - $spine_x1 - ($steps + $phase) * $m5_pitch}]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap [expr {$middle - ($steps + $phase) * $m5_pitch}]]
  }
}
set core_x1 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_offset [expr {fmod([lindex $best 1] - ($m5_pair - 0.12) / 2 - $core_x1, $m5_pitch)}]

# Build rails and straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# Halve the M5 pitch over the spine, where the repeaters and the foot of the clock tree draw most current
if {$::env(TOP_SPINE_M5_HALVED)} {
  set spine_pairs [expr {int(floor(($middle - $spine_x1 - $m5_pair) / $m5_pitch))}]
  set spine_offset [expr {$middle - $spine_pairs * $m5_pitch - ($m5_pair - 0.12) / 2 - $core_x1}]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $spine_offset \
    -number_of_straps [expr {2 * $spine_pairs + 1}]
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_M6_PITCH) -offset 5.4

# Lay M7 straps over the whole die, tiles included
lassign $::env(TOP_M7_STRAP) m7_width m7_spacing m7_pitch
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0

# Mesh M8 and M9 with straps of the two supplies in turn
# Every bump pad then covers straps of its own supply in both directions.
foreach layer {M8 M9} {
  lassign $::env(TOP_${layer}_STRAP) width spacing
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch [expr {2 * ($width + $spacing)}] \
    -offset 1.0 -extend_to_boundary
}

# Join the layers
# The via cut pitches keep V6 and V8 arrays at the spacing that the rule deck asks for.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the tiles' M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $::env(TILE_MASTER) -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
