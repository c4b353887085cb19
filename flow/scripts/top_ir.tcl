# Top static drop

package require json

# Read the layout unless a session has one loaded
if {[[ord::get_db] getChip] eq "NULL"} {
  foreach lef $::env(TOP_IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_IR_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts 0.63
set out_dir $::env(TOP_IR_OUT)
file mkdir $out_dir

# Set the kit's sheet and cut resistances
# The platform gives M8 and M9 none, so they take M7's, and V8 takes V7's, as sign-off does.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Connect the supplies of cells added since the grid, such as the spine repeaters of a placed stage
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Load each instance's power from a sign-off power run
# Cells that the run did not see, such as repair buffers renamed by a new placement, take their master's mean.
set count {}
set total {}
set table [open $::env(TOP_IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master - - - watts
  set power($name) $watts
  dict incr count $master
  dict set total $master [expr {[dict exists $total $master] ? [dict get $total $master] + $watts : $watts}]
}
close $table

# Take each tile's power from the tile's own sign-off run
set file [open $::env(TOP_IR_TILE_REPORT)]
set tile_watts [expr {[dict get [json::json2dict [read $file]] figures power_mw] / 1000.0}]
close $file

# Set the power of every instance
set known 0
set guessed 0
set sum 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_MASTER)} {
    set watts $tile_watts
  } elseif {[info exists power($name)]} {
    set watts $power($name)
    incr known
  } elseif {[dict exists $count $master]} {
    set watts [expr {[dict get $total $master] / [dict get $count $master]}]
    incr guessed
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set sum [expr {$sum + $watts}]
}
puts [format "Top IR: %.1f mW, %d cells from the power run, %d at their master's mean, tiles %.2f mW each" \
  [expr {$sum * 1000}] $known $guessed [expr {$tile_watts * 1000}]]

# Read the bump sources
set file [open $::env(TOP_SOURCES_FILE)]
set text [read $file]
close $file

foreach name $::env(TOP_IR_NETS) {
  set net [$block findNet $name]

  # Feed the net at its bumps alone
  # The solver feeds a net over all its pins, so the pins become plain wires and the bump points the pins.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  if {![regexp "sources\\.$name = \\\[(\[^\n\]*)\\\]" $text -> points]} {
    utl::error FLW 860 "No sources for $name in $::env(TOP_SOURCES_FILE)"
  }

  # Give each feed point a 1.6 um square, the width of a strap, as sign-off does
  set half [expr {round(0.8 * $dbu)}]
  set fed 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr fed
  }
  $pin setPlacementStatus FIRM
  puts "Top IR: $name fed at $fed points"

  # Solve the net
  set csv [file join $out_dir $name.voltage.csv]
  if {[info exists ::env(TOP_IR_CURRENTS)] && $::env(TOP_IR_CURRENTS)} {
    analyze_power_grid -net $name -voltage_file $csv -enable_em -em_outfile [file join $out_dir $name.current.csv]
  } else {
    analyze_power_grid -net $name -voltage_file $csv
  }

  # Map the worst drop in 20 um squares
  set bin 20.0
  set worst 0.0
  set map [dict create]
  set data [open $csv]
  gets $data
  while {[gets $data line] >= 0} {
    lassign [split $line ,] - - - x y voltage
    set drop [expr {$name eq "VSS" ? $voltage : $volts - $voltage}]
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    if {![dict exists $map $key] || [dict get $map $key] < $drop} {
      dict set map $key $drop
    }
    set worst [expr {max($worst, $drop)}]
  }
  close $data
  set columns [expr {int(ceil([[$block getDieArea] xMax] / $dbu / $bin))}]
  set rows [expr {int(ceil([[$block getDieArea] yMax] / $dbu / $bin))}]
  set report [open [file join $out_dir $name.map.txt] w]
  puts $report "# worst drop in mV per ${bin} um square, north at the top"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f" [expr {$row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key [list $column $row]
      if {[dict exists $map $key]} {
        append line [format " %5.1f" [expr {[dict get $map $key] * 1000}]]
      } else {
        append line "     ."
      }
    }
    puts $report $line
  }
  close $report
  puts [format "Top IR: %s worst drop %.2f mV, %.2f%% of %.2f V" $name [expr {$worst * 1000}] \
    [expr {$worst / $volts * 100}] $volts]
}
