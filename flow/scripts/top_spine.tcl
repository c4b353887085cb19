# Global route of the placed top and spine usage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_top_repair.odb 3_6_top_repair.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] top_spine_nets.tcl]

# Route with the real pins and straps
# The router writes the congestion report only where tracks overflow, so an old one is removed first.
set congestion $::env(REPORTS_DIR)/3_7_top_spine_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion

# Repair setup on the routed wires where a path misses, and route the changes again
# The repair is skipped on a design that meets, because it would also buffer long nets against crosstalk,
# which no limit asks for (3,658 buffers on a top whose paths all met).
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
if {[worst_slack -max] < 0} {
  repair_timing_helper -setup {*}$::env(TOP_SETUP_REPAIR_ARGS)
  detailed_placement
}
global_route -end_incremental
set guides $::env(RESULTS_DIR)/3_7_top_spine.guide
write_guides $guides
orfs_write_db $::env(RESULTS_DIR)/3_7_top_spine.odb
write_def $::env(RESULTS_DIR)/3_7_top_spine.def

# Bound the spine by the inner edges of the two columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x1 [$die xMin]
set spine_x2 [$die xMax]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $center} {
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    lappend rows [list [$box yMin] [$box yMax]]
  } else {
    set spine_x2 [expr {min($spine_x2, [$box xMin])}]
  }
}
set rows [lsort -integer -index 0 $rows]
set core [$block getCoreArea]
set rows [linsert $rows 0 [list [$core yMin] [lindex $rows 0 0]]]
set spine_width [expr {double($spine_x2 - $spine_x1) / $dbu}]
puts [format "Top: spine %.3f um wide, from x %.3f to %.3f" $spine_width \
  [expr {double($spine_x1) / $dbu}] [expr {double($spine_x2) / $dbu}]]

# Sum the guide lengths of each layer in each tile row of the spine
# A guide along its layer's direction counts as one wire, so its length over the band's length and the layer's
# track count gives the share of the tracks in use.
set tech [[ord::get_db] getTech]
set layers {M2 M3 M4 M5 M6 M7}
foreach layer $layers {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set length($layer,$row) 0.0
  }
}
set file [open $guides r]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {![info exists length($layer,0)] || $x2 <= $spine_x1 || $x1 >= $spine_x2} {
    continue
  }
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  for {set row 0} {$row < [llength $rows]} {incr row} {
    lassign [lindex $rows $row] row_y1 row_y2
    if {$y2 <= $row_y1 || $y1 >= $row_y2} {
      continue
    }
    if {$vertical} {
      set run [expr {min($y2, $row_y2) - max($y1, $row_y1)}]
    } else {
      set run [expr {min($x2, $spine_x2) - max($x1, $spine_x1)}]
    }
    set length($layer,$row) [expr {$length($layer,$row) + $run}]
  }
}
close $file

puts "Top: spine usage by layer, strip below the spine then tile rows south to north (wires, tracks, per cent)"
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set line [format "  %-3s %-10s" $layer [expr {$vertical ? "vertical" : "horizontal"}]]
  for {set row 0} {$row < [llength $rows]} {incr row} {
    lassign [lindex $rows $row] row_y1 row_y2
    if {$vertical} {
      set wires [expr {$length($layer,$row) / ($row_y2 - $row_y1)}]
      set tracks [expr {($spine_x2 - $spine_x1) / $pitch}]
    } else {
      set wires [expr {$length($layer,$row) / ($spine_x2 - $spine_x1)}]
      set tracks [expr {($row_y2 - $row_y1) / $pitch}]
    }
    append line [format "  %6.0f/%-5d %5.1f%%" $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
  puts $line
}

# Sum the overflow that the router reports inside the spine and below it
set spine_overflow 0
set strip_overflow 0
set other_overflow 0
if {[file exists $congestion]} {
  set file [open $congestion r]
} else {
  puts "Top: the router wrote no congestion report, so no gcell edge overflows"
  set file [open /dev/null r]
}
while {[gets $file line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> overflow]} {
    continue
  }
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set x [expr {($x1 + $x2) / 2 * $dbu}]
  set y [expr {($y1 + $y2) / 2 * $dbu}]
  if {$x < $spine_x1 || $x > $spine_x2} {
    incr other_overflow $overflow
  } elseif {$y < [lindex $rows 1 0]} {
    incr strip_overflow $overflow
  } else {
    incr spine_overflow $overflow
  }
}
close $file
puts "Top: overflow in the spine $spine_overflow, below it in the strip $strip_overflow, elsewhere $other_overflow tracks"

# Time the stages again on the routed wires
set ::top_parasitics global_routing
source [file join [file dirname [info script]] top_timing.tcl]
