# Port budgets from the mean register arrival

# Return the early and late latency of a clock edge at a pin at one corner
proc register_edge_latency {pin clock edge corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set word [expr {$edge eq "rise" ? "r" : "f"}]
  foreach line [split $text \n] {
    if {[string first "($clock $mark) " $line] == 0 && [regexp "$word (\[-0-9.e\]+):(\[-0-9.e\]+)" $line -> early late]} {
      set waveform [[lindex [get_clocks $clock] 0] waveform]
      set time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
      return [list [expr {$early - $time}] [expr {$late - $time}]]
    }
  }
  return ""
}

proc midway {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# Return the spread between the early and late arrival of a generated clock's edge at its own source pin,
# or 0 for a clock from a port
proc source_path_spread {clock edge corner} {
  set object [lindex [get_clocks $clock] 0]
  if {![get_property $object is_generated]} {
    return 0.0
  }
  set sources [get_property $object sources]
  if {[llength $sources] != 1} {
    utl::error FLW 965 "Generated clock $clock has [llength $sources] source pins, where one was expected"
  }
  set latency [register_edge_latency [get_full_name [lindex $sources 0]] $clock $edge $corner]
  if {$latency eq ""} {
    utl::error FLW 966 "No $edge arrival of $clock at its source pin"
  }
  return [expr {[lindex $latency 1] - [lindex $latency 0]}]
}

# Return each register clock pin of a clock with the edge that opens or triggers it
# Latches count, as they do at sign-off. In shift the phases 1 to 3 reach no flop of the top but the scan
# enable flop, only lockup latches.
proc register_sinks {clock} {
  set sinks {}
  foreach {edge kind} {rise -edge_triggered fall -edge_triggered rise -level_sensitive fall -level_sensitive} {
    foreach pin [all_registers -${edge}_clock $clock $kind -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set drives_clock 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set drives_clock [expr {$drives_clock || [sta::is_clock $output]}]
      }
      if {!$drives_clock} {
        dict set sinks [get_full_name $pin] $edge
      }
    }
  }
  return $sinks
}

# Return the register pin nearest the clock's mean arrival at every corner named, or nothing
proc port_reference {clock corners} {
  set sinks [register_sinks $clock]
  set means {}
  foreach corner $corners {
    set times {}
    dict for {pin edge} $sinks {
      set latency [register_edge_latency $pin $clock $edge $corner]
      if {$latency ne ""} {
        lappend times [midway $latency]
      }
    }
    if {[llength $times]} {
      dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  if {[dict size $means] != [llength $corners]} {
    return ""
  }
  dict set ::port_means $clock $means
  set ranked {}
  foreach pin [lsort [dict keys $sinks]] {
    set off 0.0
    foreach corner $corners {
      set latency [register_edge_latency $pin $clock rise $corner]
      if {$latency eq ""} {
        set off ""
        break
      }
      set off [expr {max($off, abs([midway $latency] - [dict get $means $corner]))}]
    }
    if {$off ne ""} {
      lappend ranked [list $off $pin]
    }
  }
  if {![llength $ranked]} {
    utl::error FLW 960 "No register of $clock is reached by its rising edge"
  }
  set pin [lindex [lsort -real -index 0 $ranked] 0 1]
  puts [format "Reference: %s at %s, %s" $clock $pin [join [lmap corner $corners {
    format "%s mean %.1f ps" $corner [dict get $means $corner]}] ", "]]
  return $pin
}

# Count every port budget from the register nearest the clock's mean arrival at the corners named
# Sign-off picks that register in each corner's own session and counts latches too. The sign-off helper,
# run in this tool, counts rising flops alone, so the shift phases 1 and 2 got no reference and their
# credit and egress budgets counted from the phase's edge at its divider, about 600 ps early at SS.
# OpenSTA fails some time after an input delay with a reference pin is deleted, so every budget is read
# without one (the SDC read before ::clock_tree_built is set) and anchored once a session. A session of
# several corners shares one reference, which can sit up to 60 ps off one corner's mean where a phase's
# latches lie in two groups. Note that this tool times an output budget against the reference's late
# arrival for hold and its early one for setup, where sign-off takes the other two, so outputs read up to
# the spread between them (50 to 95 ps) worse here.
#
# With at_reference set, a session of one corner sets every budget as a plain number instead, counted from
# the reference register's arrival as sign-off reads it: an input launches at the pin's early arrival for
# hold and its late one for setup, and an output is required at its early arrival for hold and its late one
# for setup, and an input of a generated phase gets back the early and late spread of the phase's own source
# path, which sign-off takes out as the pessimism that both ends of the path share (19.4 ps on crd_return[31]
# at FF). The number holds the clock's whole latency, since a generated phase otherwise adds its source
# latency from scan_clk at the port, about 250 ps at SS. Counted from the plain mean instead, the budgets
# read input hold about half the reference's early and late spread kinder than sign-off (24.6 ps on
# beat_data[43] at FF on the release 1.2 layout), so the worst ends of the two timers parted. Reports use it;
# the repair, which times three corners in one session, keeps the reference pin and this tool's reading of
# output budgets.
proc anchor_port_delays {corners {at_reference 0}} {
  if {$at_reference && [llength $corners] != 1} {
    utl::error FLW 962 "Budgets count as plain numbers in a session of one corner only"
  }
  set file [file join $::env(OBJECTS_DIR) port_delays_[pid].sdc]
  write_sdc -digits 6 $file
  set stream [open $file r]
  set lines [split [read $stream] \n]
  close $stream
  file delete $file

  # Collect the port delays
  set delays {}
  set keys {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} $line -> \
        direction value clock options port]} {
      continue
    }
    if {[string match *-reference_pin* $options]} {
      utl::error FLW 961 "$port has a reference pin already: read the constraints before ::clock_tree_built is set"
    }
    set fall [string match *-clock_fall* $options]
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach side $sides {
      set rest [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
      lappend delays [list $direction $value $clock $fall $side $rest $port]
    }
    dict set keys [list $direction $clock $fall $port] 1
  }

  # Find each clock's reference
  set references {}
  set ::port_references {}
  set ::port_means {}
  foreach clock [lsort -unique [lmap delay $delays {lindex $delay 2}]] {
    set pin [port_reference $clock $corners]
    dict set references $clock $pin
    dict set ::port_references $clock $pin
  }

  # Set the budgets again against the reference
  foreach key [dict keys $keys] {
    lassign $key direction clock fall port
    if {[dict get $references $clock] ne ""} {
      unset_${direction}_delay -clock $clock {*}[expr {$fall ? "-clock_fall" : ""}] [get_ports $port]
    }
  }
  set count 0
  set anchors {}
  set credits {}
  foreach delay $delays {
    lassign $delay direction value clock fall side rest port
    set pin [dict get $references $clock]
    if {$pin eq ""} {
      continue
    }
    if {$at_reference} {
      # Count the budget from the reference's early or late arrival, the one that sign-off takes
      set edge [expr {$fall ? "fall" : "rise"}]
      if {![dict exists $anchors $clock $edge]} {
        dict set anchors $clock $edge [register_edge_latency $pin $clock $edge [lindex $corners 0]]
      }
      set latency [dict get $anchors $clock $edge]
      if {$latency eq ""} {
        utl::error FLW 963 "No $edge arrival of $clock at $pin"
      }
      lassign $latency early late
      set anchor [expr {$side eq "-min" ? $early : $late}]
      # Sign-off takes back the pessimism of a generated clock's own source path, which both ends of an
      # input's path share, as it does between two registers
      if {$direction eq "input"} {
        if {![dict exists $credits $clock $edge]} {
          dict set credits $clock $edge [source_path_spread $clock $edge [lindex $corners 0]]
        }
        set credit [dict get $credits $clock $edge]
        set anchor [expr {$side eq "-min" ? $anchor + $credit : $anchor - $credit}]
      }
      set shifted [expr {$direction eq "input" ? $value + $anchor : $value - $anchor}]
      set_${direction}_delay $shifted -clock $clock -source_latency_included -network_latency_included $side {*}$rest \
        [get_ports $port]
    } else {
      set_${direction}_delay $value -clock $clock -reference_pin [get_pins $pin] $side {*}$rest [get_ports $port]
    }
    incr count
  }
  set anchor [expr {$at_reference ? "as numbers from its early and late arrival" : "as its reference pin"}]
  puts "Reference: $count port delays counted from the register nearest the mean arrival, $anchor, at [join $corners {, }]"
}
