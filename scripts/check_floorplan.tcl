# Tile floorplan and scan check

set failures 0

# Print one result and count failures
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the flow's settings from its make file
set settings {}
set settings_file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $settings_file] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $settings_file
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    result 0 settings "$key is not set in $::env(CHECK_SETTINGS)"
    return ""
  }
  return [dict get $settings $key]
}
puts "check: settings from $::env(CHECK_SETTINGS)"

# Load the layout
if {[file extension $::env(CHECK_LAYOUT)] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_LAYOUT)
} else {
  read_db $::env(CHECK_LAYOUT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts "check: layout $::env(CHECK_LAYOUT), die $die_width x $die_height um"

# Routing layers and supply pins
set top_layer [setting MAX_ROUTING_LAYER]
result [expr {$top_layer eq "M6"}] routing_layers "signals route up to $top_layer, M6 required"
result [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] routing_layers "signals route from [setting MIN_ROUTING_LAYER], cells use M1"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq "M6"}] supply_pins "$supply pins on [expr {[llength $layers] ? $layers : {no layer}}]"
}
foreach supply {VDD VSS} {
  set status [catch {check_power_grid -net $supply} message]
  result [expr {!$status}] supply_connected "$supply [expr {$status ? "has cells or shapes cut off ($message)" : "reaches every cell"}]"
}
set high_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 6} {
        lappend high_layers [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high_layers]}] routing_layers "[llength $high_layers] pins above M6"

# Outline and aspect
set aspect [expr {$die_height / $die_width}]
set target_aspect [setting TILE_ASPECT]
result [expr {abs($aspect - $target_aspect) <= 0.2}] aspect [format "height over width %.2f, target %s" $aspect $target_aspect]

# Keep-out at the spine-side north corner
set keepout [setting TILE_KEEPOUT]
set keepout_x1 [expr {[$die xMax] - round($keepout * $dbu)}]
set keepout_y1 [expr {[$die yMax] - round($keepout * $dbu)}]
set keepout_x2 [$die xMax]
set keepout_y2 [$die yMax]
proc in_keepout {box} {
  global keepout_x1 keepout_y1 keepout_x2 keepout_y2
  return [expr {[$box xMax] > $keepout_x1 && [$box xMin] < $keepout_x2 && \
    [$box yMax] > $keepout_y1 && [$box yMin] < $keepout_y2}]
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_x2 && \
      [$box yMax] >= $keepout_y2 && ![$blockage isSoft]} {
    set covered 1
  }
}
result $covered keepout_blockage "a hard placement blockage covers the $keepout x $keepout um corner"
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_x2 && \
      [$box yMax] >= $keepout_y2} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  if {[lsearch -exact $obstructed $layer_name] < 0} {
    lappend missing $layer_name
  }
}
result [expr {![llength $missing]}] keepout_obstructions "routing obstructions missing on: [expr {[llength $missing] ? $missing : {none}}]"
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keepout_cells "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"
# Count the segments, vias and patches of a routed wire that touch the keep-out
proc wire_in_keepout {wire} {
  global keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    set box ""
    if {$opcode == 0} {
      set last ""
    } elseif {$opcode <= 3} {
      set last [$decoder getPoint]
    } elseif {$opcode <= 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set box [list [expr {min([lindex $last 0], [lindex $point 0])}] [expr {min([lindex $last 1], [lindex $point 1])}] \
          [expr {max([lindex $last 0], [lindex $point 0])}] [expr {max([lindex $last 1], [lindex $point 1])}]]
      }
      set last $point
    } elseif {$opcode <= 7} {
      set point [lrange [$decoder getPoint] 0 1]
      set box [concat $point $point]
    } elseif {$opcode == 8 && $last ne ""} {
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      lassign $last x y
      set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
    if {$box ne ""} {
      lassign $box x1 y1 x2 y2
      if {$x2 > $keepout_x1 && $x1 < $keepout_x2 && $y2 > $keepout_y1 && $y1 < $keepout_y2} {
        incr count
      }
    }
  }
  return $count
}
set metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] <= 6 && [in_keepout $sbox]} {
        incr metal
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_keepout [$wire getBBox]]} {
    incr metal [wire_in_keepout $wire]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout $box]} {
        incr metal
      }
    }
  }
}
result [expr {!$metal}] keepout_metal "$metal shapes of supply, wire or pin metal in the keep-out"

# Utilization outside the keep-out
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILL|DECAP)} $master_name]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
set overlap_x [expr {min($keepout_x2, [$core xMax]) - max($keepout_x1, [$core xMin])}]
set overlap_y [expr {min($keepout_y2, [$core yMax]) - max($keepout_y1, [$core yMin])}]
set free_area [expr {double([$core dx]) * [$core dy] - double(max($overlap_x, 0)) * max($overlap_y, 0)}]
set utilization [expr {$cell_area / $free_area}]
set target [setting TILE_UTILIZATION]
result [expr {abs($utilization - $target) <= 0.07}] utilization \
  [format "%.1f%% of the core outside the keep-out, %d cells, target %.0f%% within 7 points" \
  [expr {100 * $utilization}] $cell_count [expr {100 * $target}]]

# Share of SLVT cells
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
result [expr {$slvt <= 0.25 * $cell_count}] slvt_share [format "%d SLVT cells, %.1f%% of %d, at most 25%%" \
  $slvt [expr {100.0 * $slvt / $cell_count}] $cell_count]

# Pin sides and layers
set spine_prefixes {req_ beat_ gnt_ tile_id out_enable crd_error scan_ clk rst_n}
set outer_prefixes {egr_ crd_return}
set wrong {}
set spine_count 0
set outer_count 0
set edge_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach prefix $spine_prefixes {
    if {[string match ${prefix}* $name]} {
      set side spine
    }
  }
  foreach prefix $outer_prefixes {
    if {[string match ${prefix}* $name]} {
      set side outer
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$side eq "" || ![llength $boxes]} {
    lappend wrong "$name (no side or no pin)"
    continue
  }
  foreach box $boxes {
    set layer_name [[$box getTechLayer] getName]
    if {$side eq "spine"} {
      set ok [expr {[$box xMax] == [$die xMax] && $layer_name in {M4 M6} && [$box yMax] <= $keepout_y1}]
      incr spine_count
    } else {
      set ok [expr {[$box xMin] == [$die xMin] && $layer_name in {M4 M6}}]
      incr outer_count
    }
    if {!$ok} {
      lappend wrong "$name ($side, $layer_name)"
    }
    dict lappend edge_pins "$side $layer_name" [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
result [expr {![llength $wrong]}] pin_sides "$spine_count spine pins east, $outer_count outer pins west, [llength $wrong] misplaced [lrange $wrong 0 4]"
set crowded {}
dict for {key positions} $edge_pins {
  set pitch [[$tech findLayer [lindex $key 1]] getPitchY]
  set positions [lsort -integer $positions]
  for {set index 1} {$index < [llength $positions]} {incr index} {
    if {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]] < 2 * $pitch} {
      lappend crowded $key
      break
    }
  }
}
result [expr {![llength $crowded]}] pin_spacing "pins closer than two tracks on: [expr {[llength $crowded] ? $crowded : {none}}]"

# Follow a net through buffers and inverter pairs to the loads that end it
proc net_ends {net} {
  set ends {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            incr buffers
          }
        }
      } else {
        lappend ends $iterm
      }
    }
  }
  return [list $ends $buffers]
}

# Trace the scan chains from their inputs
set chain_count [setting SCAN_CHAINS]
set on_chain {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set finished 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach end [lindex [net_ends $net] 0] {
      if {[$end getTypeName] eq "dbBTerm"} {
        if {[$end getName] eq "scan_out\[$chain\]"} {
          set finished 1
        }
        continue
      }
      set mterm_name [[$end getMTerm] getName]
      set inst [$end getInst]
      if {$mterm_name eq "SI" || ([string match DLL* [[$inst getMaster] getName]] && $mterm_name eq "D")} {
        if {[dict exists $on_chain [$inst getName]]} {
          lappend broken "chain $chain meets [$inst getName] again"
          set next "NULL"
          break
        }
        dict set on_chain [$inst getName] $chain
        if {$mterm_name eq "SI"} {
          incr length
          set next [[$inst findITerm QN] getNet]
        } else {
          set next [[$inst findITerm Q] getNet]
        }
      }
    }
    if {$finished} {
      break
    }
    set net $next
  }
  if {!$finished} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
result [expr {![llength $broken]}] chains_connected "[llength $lengths] chains traced, [expr {[llength $broken] ? [lrange $broken 0 3] : {all reach their outputs}}]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$longest - $shortest <= 1 && $shortest > 0}] chains_balanced "lengths $lengths"

# Every register is a scan flop on a chain, but for the exclusions
set exclusions [setting SCAN_EXCLUDE]
set plain {}
set off_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $exclusions {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    lappend plain [$inst getName]
  } elseif {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  } else {
    incr scan_flops
  }
}
result [expr {![llength $plain] && ![llength $off_chain]}] scan_flops \
  "$scan_flops scan flops on chains, [llength $plain] plain flops [lrange $plain 0 2], [llength $off_chain] off every chain [lrange $off_chain 0 2]"

# Scan enable reaches every scan flop through a buffer tree
set enable_port [$block findBTerm [setting SCAN_ENABLE]]
lassign [net_ends [$enable_port getNet]] enable_ends enable_buffers
set enabled 0
foreach end $enable_ends {
  if {[$end getTypeName] eq "dbITerm" && [[$end getMTerm] getName] eq "SE" && [[$end getInst] findITerm SI] ne "NULL"} {
    incr enabled
  }
}
set expected_enabled [expr {$scan_flops + [llength $off_chain]}]
result [expr {$enabled == $expected_enabled}] scan_enable "$enabled of $expected_enabled scan enables on the [setting SCAN_ENABLE] tree"
result [expr {$enable_buffers > 0}] scan_enable_tree "$enable_buffers buffers and inverters in the [setting SCAN_ENABLE] tree"

# Compare with the chain definitions handed off
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  set listed {}
  set chain_file [open $::env(CHECK_CHAINS)]
  foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+) } $line -> chain length]} {
      dict set listed $chain $length
    }
  }
  close $chain_file
  set differ {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $listed $chain] || [dict get $listed $chain] != [lindex $lengths $chain]} {
      lappend differ $chain
    }
  }
  result [expr {![llength $differ]}] chain_file "chains that differ from $::env(CHECK_CHAINS): [expr {[llength $differ] ? $differ : {none}}]"
}

if {$failures} {
  puts "CHECK FAIL: $failures failed"
  exit 1
}
puts "CHECK PASS"
