# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set center_x [expr {double([$die xMax]) / $dbu / 2}]
set center_y [expr {double([$die yMax]) / $dbu / 2}]
set bump_pitch $::env(TOP_BUMP_PITCH)

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and light straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4

# Lay M7 straps over the whole die, tiles included
lassign $::env(TOP_M7_STRAP) m7_width m7_spacing m7_pitch
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0

# Centre an M8 pair on each bump row
lassign $::env(TOP_M8_STRAP) m8_width m8_spacing m8_pitch
set bump_y [expr {$center_y - $bump_pitch * floor(($center_y - $core_y1 - 3.0) / $bump_pitch)}]
set m8_offset [expr {fmod($bump_y - ($m8_width + $m8_spacing) / 2 - $core_y1, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -extend_to_boundary

# Centre an M9 pair on each bump column
lassign $::env(TOP_M9_STRAP) m9_width m9_spacing
set bump_x [expr {$center_x - $bump_pitch * floor(($center_x - $core_x1 - 3.0) / $bump_pitch)}]
set m9_offset [expr {$bump_x - ($m9_width + $m9_spacing) / 2 - $core_x1}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset \
  -extend_to_boundary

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
