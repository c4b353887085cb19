# Tile power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and supply pins on M6
lassign $::env(TILE_M6_STRAP) m6_width m6_spacing strap_pitch m6_offset

# Centre the M5 strap pairs on the core, so that each edge keeps a pair
# With a fixed offset the last VDD strap fell outside the core, and the spine edge drew its current
# over 5 um of M2 rail (0.71% of drop against the tile's 0.6%).
set m5_width 0.12
set m5_spacing 0.072
set block [ord::get_db_block]
set core_width [expr {double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron]}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set pair_count [expr {int(floor(($core_width - $pair_width) / $strap_pitch))}]
set m5_offset [expr {($core_width - $pair_width - $pair_count * $strap_pitch) / 2 + $m5_width / 2}]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
