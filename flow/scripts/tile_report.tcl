# Placed tile report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/tile_place.rpt
set report [open $report_file w]

# Count cells and area outside the keep-out
set cells 0
set logic_area 0.0
set vt_counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x1 [expr {max([$box xMin], [$core xMin])}]
  set y1 [expr {max([$box yMin], [$core yMin])}]
  set x2 [expr {min([$box xMax], [$core xMax])}]
  set y2 [expr {min([$box yMax], [$core yMax])}]
  if {$x2 > $x1 && $y2 > $y1} {
    set keepout_area [expr {$keepout_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  }
}
set utilization [expr {$logic_area / ($core_area - $keepout_area)}]
puts $report [format "die %.3f x %.3f um, core %.1f um2, keep-out %.1f um2" \
  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}] \
  $core_area $keepout_area]
puts $report [format "cells %d (taps left out), cell area %.1f um2, utilization outside the keep-out %.1f%%" \
  $cells $logic_area [expr {100 * $utilization}]]
puts $report [format "threshold voltage: RVT %d, LVT %d, SLVT %d (%.1f%%)" [dict get $vt_counts R] \
  [dict get $vt_counts L] [dict get $vt_counts SL] [expr {100.0 * [dict get $vt_counts SL] / $cells}]]

# Give the middle x of each band's registers
foreach band {outer column spine} {
  set setting $::env(TILE_BAND_[string toupper $band])
  dict set band_patterns $band [lrange $setting 2 end]
  dict set band_x $band {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach band {outer column spine} {
    set matched 0
    foreach pattern [dict get $band_patterns $band] {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      dict lappend band_x $band [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
      break
    }
  }
}
foreach band {outer column spine} {
  set xs [lsort -real [dict get $band_x $band]]
  set count [llength $xs]
  if {$count} {
    puts $report [format "band %s: %d registers, x from the west edge %.1f / %.1f / %.1f um (10th, 50th, 90th percentile)" \
      $band $count [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {9 * $count / 10}]]]
  }
}

# Sum the negative slack over the endpoints at each corner, in ps from the timer's seconds
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set slack [expr {[$path_end slack] * 1e12}]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    if {!$failing} {
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
          -slack_max 1e30] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
      }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $report [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
      $corner $check $worst $total $failing]
  }
}
close $report

# Append the worst setup paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report_file
foreach clock [all_clocks] {
  report_checks -path_delay max -scenes slow -path_group [get_name $clock] -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} >> $report_file
}
puts [exec head -11 $report_file]
