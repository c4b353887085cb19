# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set keepout_y1 [expr {$die_height - $::env(TILE_KEEPOUT)}]

# Return the bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Return every second track of a layer in y between two bounds, away from the M6 supply straps
proc edge_slots {layer_name y1 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign $::env(TILE_M6_STRAP) strap_width strap_spacing strap_pitch strap_offset
  set strap_y1 [expr {double([[$block getCoreArea] yMin]) / $dbu + $strap_offset - 0.25}]
  set strap_y2 [expr {$strap_y1 + 2 * $strap_width + $strap_spacing + 0.5}]
  set slots {}
  set index 0
  foreach y_dbu [$grid getGridY] {
    incr index
    if {$index % 2} {
      continue
    }
    set y [expr {double($y_dbu) / $dbu}]
    if {$y < $y1 || $y > $y2} {
      continue
    }
    if {$layer_name eq "M6"} {
      set phase [expr {fmod($y - $strap_y1, $strap_pitch)}]
      if {$phase >= 0 && $phase < $strap_y2 - $strap_y1} {
        continue
      }
    }
    lappend slots [list $y $layer_name]
  }
  return $slots
}

# Spread pins in order over the slots of one edge
proc place_edge {pins slots x} {
  set slots [lsort -real -index 0 $slots]
  set pin_count [llength $pins]
  set slot_count [llength $slots]
  if {$pin_count > $slot_count} {
    utl::error FLW 901 "$pin_count pins for $slot_count slots on the edge at x $x"
  }
  for {set index 0} {$index < $pin_count} {incr index} {
    set slot [lindex $slots [expr {$index * $slot_count / $pin_count}]]
    place_pin -pin_name [lindex $pins $index] -layer [lindex $slot 1] \
      -location [list $x [lindex $slot 0]] -force_to_die_boundary
  }
  puts "Tile: $pin_count pins over $slot_count slots at x $x"
}

# Beats of one port
proc port_beats {port} {
  set pins [list "beat_valid\[$port\]" "beat_last\[$port\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "beat_data\[[expr {32 * $port + $bit}]\]"
  }
  return $pins
}

# Order the spine edge from south to north
set spine_south {}
for {set port 0} {$port < 16} {incr port} {
  lappend spine_south {*}[port_beats $port]
}
set spine_middle {}
for {set port 0} {$port < 32} {incr port} {
  lappend spine_middle "req_valid\[$port\]"
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend spine_middle "req_dest\[[expr {5 * $port + $bit}]\]"
  }
  lappend spine_middle "req_class\[[expr {2 * $port}]\]" "req_class\[[expr {2 * $port + 1}]\]"
  lappend spine_middle "gnt_valid\[$port\]"
  if {$port == 15} {
    lappend spine_middle clk rst_n $::env(SCAN_ENABLE) {*}[bus_bits tile_id 3] \
      {*}[bus_bits out_enable 4] {*}[bus_bits crd_error 4]
  }
}
set spine_north {}
for {set port 16} {$port < 32} {incr port} {
  lappend spine_north {*}[port_beats $port]
}
set spine_pins [concat $spine_south $spine_middle $spine_north]

# Put each chain's scan ports beside its slab of flops
for {set chain [expr {$::env(SCAN_CHAINS) - 1}]} {$chain >= 0} {incr chain -1} {
  set position [expr {round(($chain + 0.5) * [llength $spine_pins] / $::env(SCAN_CHAINS))}]
  set spine_pins [linsert $spine_pins $position "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Place the spine edge on M4 and M6 below the keep-out
# The lowest pins keep clear of the south corner, where the top's spine wires turn in beside the tile.
set spine_y1 [expr {max($core_y1 + 0.2, $::env(TILE_SPINE_CLEARANCE))}]
set spine_slots [concat [edge_slots M4 $spine_y1 [expr {$keepout_y1 - 0.5}]] \
  [edge_slots M6 $spine_y1 [expr {$keepout_y1 - 0.5}]]]
place_edge $spine_pins $spine_slots $die_width

# Order the outer edge by output, south to north
set outer_pins {}
for {set output 0} {$output < 4} {incr output} {
  lappend outer_pins "crd_return\[$output\]" "egr_valid\[$output\]" "egr_last\[$output\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend outer_pins "egr_data\[[expr {32 * $output + $bit}]\]"
  }
}
place_edge $outer_pins [edge_slots M4 [expr {$core_y1 + 0.2}] [expr {$core_y2 - 0.2}]] 0.0

# Check that no port was left out
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "Ports without a pin: [lrange $unplaced 0 9]"
}
