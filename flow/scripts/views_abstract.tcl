# Abstract and timing view of one level at one corner

set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)

# Read the routed level and the cells of this corner only
# With several corners loaded, every view would take the slow corner's clock-to-output.
read_db $::env(VIEWS_ODB)
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $library
}

# Read the constraints without the input drivers, which the view would count into every arc
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Leave out the paths that carry only scan data, which functional use does not capture
source $::env(VIEWS_FUNCTIONAL_SDC)

# Take the routed level's own parasitics
read_spef $::env(VIEWS_SPEF)

# Time the gates as sign-off's timer does
source $::env(TIMER_INPUTS_HOOK)

# Write the view with no source latency, since the parent's tree supplies it
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEWS_LIB_OUT)
puts "views: $design timing model at the $corner corner in $::env(VIEWS_LIB_OUT)"

# Write the abstract once, from the first corner's session
if {![info exists ::env(VIEWS_LEF_OUT)] || $::env(VIEWS_LEF_OUT) eq ""} {
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_OUT)

# Find the keep-outs and the supply shapes that the abstract must show
# The bloated abstract covers the whole outline on every layer, the keep-out included, and turns the
# supply layers into obstructions, so both are written again from the database.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set supply_layers [expr {[info exists ::env(VIEWS_SUPPLY_LAYERS)] ? $::env(VIEWS_SUPPLY_LAYERS) : ""}]
set supply_shapes [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend supply_shapes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach layer $supply_layers {
  foreach name {VDD VSS} {
    if {![dict exists $supply_shapes $name]} {
      error "views: no $name shape on $layer"
    }
  }
}

# Read the written abstract back
set handle [open $::env(VIEWS_LEF_OUT)]
set lines [split [read $handle] "\n"]
close $handle

# Rewrite the supply pins on their layers and the obstructions around the keep-outs
set output {}
set section ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$section eq "" && [lindex $words 0] eq "PIN" && [dict exists $supply_shapes [lindex $words 1]]} {
    set section [lindex $words 1]
    set use [expr {$section eq "VDD" ? "POWER" : "GROUND"}]
    lappend output $line "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
      lappend output "      LAYER $layer ;"
      foreach shape [dict get $supply_shapes $section] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer ne $layer} continue
        lappend output [format "        RECT  %g %g %g %g ;" \
          [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
      }
    }
    lappend output "    END"
    continue
  }
  if {$section ne "" && $section ne "OBS"} {
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq $section} {
      lappend output $line
      set section ""
    }
    continue
  }
  if {$section eq "" && [lindex $words 0] eq "OBS"} {
    set section OBS
    set layer ""
    lappend output $line
    continue
  }
  if {$section eq "OBS"} {
    if {[lindex $words 0] eq "END"} {
      set section ""
      lappend output $line
    } elseif {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer ni $supply_layers} {
        lappend output $line
      }
    } elseif {[lindex $words 0] eq "RECT" && $layer ni $supply_layers} {
      # Cut each keep-out out of the rectangle, as up to four pieces around it
      set pieces [list [lmap value [lrange $words 1 4] {expr {round($value * $scale)}}]]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        set kept {}
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          if {$kx0 >= $x1 || $kx1 <= $x0 || $ky0 >= $y1 || $ky1 <= $y0} {
            lappend kept $piece
            continue
          }
          set cx0 [expr {max($x0, $kx0)}]
          set cy0 [expr {max($y0, $ky0)}]
          set cx1 [expr {min($x1, $kx1)}]
          set cy1 [expr {min($y1, $ky1)}]
          foreach candidate [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                               [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
            lassign $candidate a b c d
            if {$c > $a && $d > $b} {
              lappend kept $candidate
            }
          }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        lappend output [format "     RECT  %g %g %g %g ;" \
          [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
      }
    } elseif {$layer ni $supply_layers} {
      lappend output $line
    }
    continue
  }
  lappend output $line
}

set handle [open $::env(VIEWS_LEF_OUT) w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "views: $design abstract in $::env(VIEWS_LEF_OUT), [llength $keepouts] keep-outs, supply on {$supply_layers}"
