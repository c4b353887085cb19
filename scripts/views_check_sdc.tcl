# Hand-off constraints against sign-off's

# Keep the check's own state in a namespace
# The constraints run in the global scope and set variables of their own (core, phase, reference), so
# every step after reading them runs in a proc.
namespace eval views_check {
  variable design $::env(VIEWS_DESIGN)
  variable corner $::env(VIEWS_CORNER)
  variable mode $::env(VIEWS_MODE)
  variable sdc $::env(VIEWS_SDC)
  variable signoff_sdc $::env(VIEWS_SIGNOFF_SDC)
  variable failures 0
}

proc views_check::fail {message} {
  variable failures
  puts "FAIL $message"
  incr failures
}

proc views_check::finish {} {
  variable failures
  variable design
  variable mode
  variable corner
  if {$failures} {
    puts "SDC FAIL $design $mode $corner: $failures findings"
    exit 1
  }
  puts "SDC PASS $design $mode $corner"
  exit 0
}

# Refuse a file that sources anything or calls at_mean_arrival, before any of it runs
proc views_check::read_text {} {
  variable sdc
  variable signoff_sdc
  variable failures
  if {![file isfile $sdc]} {
    fail "read no constraints $sdc"
    finish
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^\s*source\M.*$} $text] {
    fail "source: the file sources another: [string trim $line]"
  }
  if {[string first at_mean_arrival $text] >= 0} {
    fail "procedures: the file names at_mean_arrival"
  }
  if {![file isfile $signoff_sdc]} {
    fail "read no sign-off constraints $signoff_sdc"
  } elseif {[file mtime $signoff_sdc] < [file mtime $::env(VIEWS_LAYOUT)]} {
    fail "stale: $signoff_sdc is older than the layout $::env(VIEWS_LAYOUT)"
  }
  if {$failures} {
    finish
  }
}

# Whether an input's untimed paths end at a register's data pin, a block's input or an output, rather than
# at a gate that case analysis holds
proc views_check::reaches_check {port} {
  variable checks
  if {![info exists checks]} {
    set checks {}
    set blocks [get_cells -quiet -filter "is_macro == 1"]
    set block_inputs [expr {[llength $blocks] ? [get_pins -of_objects $blocks -filter "direction == input"] : {}}]
    foreach pin [concat [all_registers -data_pins] [all_outputs] $block_inputs] {
      dict set checks [get_full_name $pin] 1
    }
  }
  foreach end [find_timing_paths -from $port -unconstrained -group_path_count 10000 -endpoint_path_count 1] {
    if {[dict exists $checks [get_full_name [get_property $end endpoint]]]} {
      return 1
    }
  }
  return 0
}

# Confirm that every port has its budget
# A port without a port delay, or an end that the timer calls unconstrained, passes where a path exception
# still times a path through it, as set_max_delay does from the top's asynchronous reset pins. An input
# passes where it reaches no register, block or output, as clk and reg_clk in shift, where the clock
# multiplexers pass the phases alone.
proc views_check::port_budgets {} {
  with_output_to_variable setup {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints}
  set findings {}
  set finding ""
  foreach line [split $setup "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> finding]} {
      dict set findings $finding {}
    } elseif {$finding ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend findings $finding $name
    } else {
      set finding ""
    }
  }
  dict for {finding names} $findings {
    set left {}
    set timed {}
    set idle {}
    foreach name $names {
      set object [concat [get_ports -quiet $name] [get_pins -quiet $name]]
      set side [expr {[regexp {^input} $finding] ? "-from" : "-to"}]
      if {![llength $object]} {
        lappend left $name
      } elseif {[llength [find_timing_paths $side $object -path_delay min_max]]} {
        lappend timed $name
      } elseif {$side eq "-from" && ![reaches_check $object]} {
        lappend idle $name
      } else {
        lappend left $name
      }
    }
    if {[llength $left]} {
      fail "unconstrained: [llength $left] $finding: [join [lrange $left 0 7] {, }][expr {[llength $left] > 8 ? ", ..." : ""}]"
    }
    if {[llength $timed]} {
      puts "sdc: $finding, timed by a path exception: [join $timed {, }]"
    }
    if {[llength $idle]} {
      puts "sdc: $finding, reaching no register, block or output in this mode: [join $idle {, }]"
    }
  }
  if {![dict size $findings]} {
    puts "sdc: every input and output port has its budget, and no endpoint is unconstrained"
  }
}

# Port delays of a written constraints file by command, port, clock, edge, transition and side
proc views_check::port_delays {file} {
  set delays {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) } $line -> command value]} continue
    set port ""
    set clock ""
    set reference ""
    set transition ""
    regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port
    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock
    regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
    regexp { (-rise|-fall) } $line -> transition
    set edge [expr {[string first " -clock_fall" $line] >= 0 ? "fall" : "rise"}]
    set sides [regexp -all -inline {\-(?:min|max)\M} $line]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach side $sides {
      dict set delays [list $command $port $clock $edge $transition $side] [list $value $reference]
    }
  }
  close $handle
  return $delays
}

# Write what the timer holds in sign-off's time unit, and set each port delay beside sign-off's
# Returns the pairs of reference pins, here and at sign-off, by clock.
proc views_check::compare_delays {} {
  variable design
  variable mode
  variable corner
  variable signoff_sdc
  set written [file join $::env(VIEWS_WORK) ${design}_${mode}_${corner}.written.sdc]
  set_cmd_units -time ns
  write_sdc -no_timestamp -digits 6 $written
  set_cmd_units -time ps
  set ours [port_delays $written]
  set theirs [port_delays $signoff_sdc]
  puts "sdc: [dict size $ours] port delays here, [dict size $theirs] in $signoff_sdc"

  set references {}
  set differences {}
  dict for {key delay} $theirs {
    lassign $delay value reference
    lassign $key command port clock edge transition side
    if {![dict exists $ours $key]} {
      lappend differences "$command $side of $port on $clock is missing"
      continue
    }
    lassign [dict get $ours $key] our_value our_reference
    if {abs($our_value - $value) > 1e-6} {
      lappend differences "$command $side of $port is $our_value ns, sign-off's $value ns"
    }
    dict set references [list $clock $our_reference $reference] 1
  }
  dict for {key delay} $ours {
    lassign $key command port clock edge transition side
    if {![dict exists $theirs $key]} {
      lappend differences "$command $side of $port on $clock is not in sign-off's"
    }
  }
  foreach difference [lrange $differences 0 9] {
    fail "budget: $difference"
  }
  if {[llength $differences]} {
    fail "budget: [llength $differences] port delays differ from sign-off's"
  } else {
    puts "sdc: every port delay equals sign-off's in value, clock, edge and side"
  }
  return [lsort -index 0 [dict keys $references]]
}

# The clock arrival at a register pin in ps, midway between its early and late rise
proc views_check::arrival {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return ""
  }
  expr {([get_property $pins arrival_min_rise] + [get_property $pins arrival_max_rise]) / 2}
}

# Compare each clock's reference register with sign-off's, by name or else by clock arrival
proc views_check::compare_references {references} {
  set tolerance $::env(VIEWS_REFERENCE_PS)
  foreach key $references {
    lassign $key clock ours theirs
    if {$ours eq $theirs} {
      puts "reference $clock: $ours, the pin that sign-off used"
      continue
    }
    set our_arrival [arrival $ours]
    set their_arrival [arrival $theirs]
    if {$our_arrival eq "" || $their_arrival eq ""} {
      fail "reference $clock: $ours against sign-off's $theirs, and one of them has no clock arrival here"
      continue
    }
    set apart [expr {$our_arrival - $their_arrival}]
    set line [format "reference %s: %s at %.3f ps, sign-off's %s at %.3f ps, %.3f ps apart" \
      $clock $ours $our_arrival $theirs $their_arrival $apart]
    if {abs($apart) > $tolerance} {
      fail "$line, more than $tolerance ps"
    } else {
      puts "$line, within $tolerance ps"
    }
  }
}

puts "sdc: $views_check::design $views_check::mode at the $views_check::corner corner, $views_check::sdc"
views_check::read_text

# Read the hand-off netlist and parasitics with this corner's cells
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  views_check::fail "read: the constraints stopped: $message"
  views_check::finish
}
if {[info commands at_mean_arrival] ne ""} {
  views_check::fail "procedures: the session holds at_mean_arrival after reading the constraints"
}

views_check::port_budgets
views_check::compare_references [views_check::compare_delays]
views_check::finish
