# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]

# Return the bits of a bus, lowest first
proc bus_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place each output's egress and credit pins on the die edge level with the tile's own pin
# Tile t drives outputs 4t to 4t+3, so a tile pin of output o and bit b maps to one top port.
set outer_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  regexp {u_tile(\d+)$} [$inst getName] -> tile
  if {$tile < $::env(TOP_TILE_ROWS)} {
    set edge_x 0.0
  } else {
    set edge_x $die_width
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(egr_valid|egr_last|egr_data|crd_return)\[(\d+)\]$} $pin -> bus bit]} {
      continue
    }
    set width [expr {$bus eq "egr_data" ? 128 : 4}]
    set port "$bus\[[expr {$tile * $width + $bit}]\]"
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location [list $edge_x $y] \
      -force_to_die_boundary
    incr outer_count
  }
}
puts "Top: $outer_count egress and credit pins beside their tiles"

# Order the south edge from west to east
# Each port keeps its request, beat and grant bits together, and the register port and test pins take the ends.
proc port_pins {port} {
  set pins [list "req_valid\[$port\]"]
  lappend pins {*}[bus_bits req_dest [expr {5 * $port}] 5] {*}[bus_bits req_class [expr {2 * $port}] 2]
  lappend pins "gnt_valid\[$port\]" "beat_valid\[$port\]" "beat_last\[$port\]"
  lappend pins {*}[bus_bits beat_data [expr {32 * $port}] 32]
  return $pins
}
set south_pins [list reg_clk reg_rst_n reg_req reg_write reg_ack]
lappend south_pins {*}[bus_bits reg_addr 0 8] {*}[bus_bits reg_wdata 0 32] {*}[bus_bits reg_rdata 0 32]
for {set port 0} {$port < 16} {incr port} {
  lappend south_pins {*}[port_pins $port]
}
lappend south_pins clk rst_n req_ready
for {set port 16} {$port < 32} {incr port} {
  lappend south_pins {*}[port_pins $port]
}
lappend south_pins scan_clk scan_mode scan_en {*}[bus_bits scan_in 0 8] {*}[bus_bits scan_out 0 8]

# Spread the south pins over M3 and M5 in turn, centred on the spine
# Keeping the span narrow lets the ingress registers sit near the spine's mouth, where every broadcast bit turns north.
set x1 [expr {max($core_x1 + 2.0, ($die_width - $::env(TOP_SOUTH_PIN_SPAN)) / 2)}]
set x2 [expr {min($core_x2 - 2.0, ($die_width + $::env(TOP_SOUTH_PIN_SPAN)) / 2)}]
set step [expr {($x2 - $x1) / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
  set layer [expr {$index % 2 ? "M3" : "M5"}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$x1 + ($index + 0.5) * $step}] 0.0] \
    -force_to_die_boundary
  incr index
}
puts [format "Top: %d south pins, %.3f um apart" [llength $south_pins] $step]

# Check that no port was left out
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 821 "Ports without a pin: [lrange $unplaced 0 9]"
}
