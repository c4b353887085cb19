# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_x1 [expr {double([$core xMin]) / $dbu}]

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
# Each port keeps its request, beat and grant bits together, so its registers can sit in one slice of the strip.
proc port_pins {port} {
  set pins [list "req_valid\[$port\]"]
  lappend pins {*}[bus_bits req_dest [expr {5 * $port}] 5] {*}[bus_bits req_class [expr {2 * $port}] 2]
  lappend pins "gnt_valid\[$port\]" "beat_valid\[$port\]" "beat_last\[$port\]"
  lappend pins {*}[bus_bits beat_data [expr {32 * $port}] 32]
  return $pins
}
set port_pins {}
for {set port 0} {$port < 16} {incr port} {
  lappend port_pins {*}[port_pins $port]
}
lappend port_pins clk rst_n req_ready
for {set port 16} {$port < 32} {incr port} {
  lappend port_pins {*}[port_pins $port]
}
set register_pins [list reg_clk reg_rst_n reg_req reg_write reg_ack]
lappend register_pins {*}[bus_bits reg_addr 0 8] {*}[bus_bits reg_wdata 0 32] {*}[bus_bits reg_rdata 0 32]
set scan_pins [list scan_clk scan_mode scan_en {*}[bus_bits scan_in 0 8] {*}[bus_bits scan_out 0 8]]

# Spread the port pins over the spine's width, M3 and M5 in turn
# Every broadcast bit then runs straight north into the spine, and the register port and test pins sit
# on either side of it at the same step.
set spine_x1 [expr {($die_width - $::env(TOP_SPINE_WIDTH)) / 2}]
set step [expr {$::env(TOP_SPINE_WIDTH) / [llength $port_pins]}]
set x1 [expr {$spine_x1 - [llength $register_pins] * $step}]
if {$x1 < $core_x1 + 2.0} {
  utl::error FLW 822 "The south pins do not fit beside the spine"
}
set index 0
foreach pin [concat $register_pins $port_pins $scan_pins] {
  set layer [expr {$index % 2 ? "M3" : "M5"}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$x1 + ($index + 0.5) * $step}] 0.0] \
    -force_to_die_boundary
  incr index
}
puts [format "Top: %d south pins, %.3f um apart, ports from x %.3f" $index $step $spine_x1]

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
