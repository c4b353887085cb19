# Clock helpers

# Return the mean of early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Return the latencies of the top's own flops on a clock
proc top_latencies {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set time [clock_arrival [get_full_name $pin] $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Read the clock tree delay inside the tile at its smallest input slew
proc tile_insertion_delay {library} {
  set file [open $library r]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([\d.]+)} $text -> delay]} {
    error "No max_clock_tree_path in $library"
  }
  return $delay
}

# Print the tile pins against the top's own registers, clock by clock
proc report_clock_levels {} {
  set tiles [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $::env(TILE_MASTER)"] {get_full_name $inst}]]
  foreach corner {slow fast} {
    foreach clock {clk scan_ph0 scan_ph1 scan_ph2 scan_ph3} {
      set line ""
      foreach tile $tiles {
        set time [clock_arrival $tile/clk $clock $corner]
        if {$time ne ""} {
          append line [format "  %s %.1f" $tile $time]
        }
      }
      puts "Clock: $clock at $corner, tile clock pins$line"
    }
    foreach clock {clk reg_clk scan_ph0} {
      set times [top_latencies $clock $corner]
      if {[llength $times]} {
        puts [format "Clock: %s at %s, %d top flops, latency %.1f to %.1f, mean %.1f ps" $clock $corner \
          [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
      }
    }
  }
  report_clock_skew -setup -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1
}

# Return the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the connected input of a single-input cell, as a database pin or a timing pin
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
}

proc input_pin {inst} {
  get_pins [$inst getName]/[[[input_iterm $inst] getMTerm] getName]
}

# Put a clock buffer in front of some pins, or after the driver of a net, at a place in microns
proc clock_buffer {cell target name x y} {
  set where [expr {[llength [get_pins -quiet $target]] ? "-load_pins" : "-net"}]
  set buffer [insert_buffer -buffer_cell $cell $where $target -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend ::top_clock_cells $buffer
  return $buffer
}
set ::top_clock_cells {}
