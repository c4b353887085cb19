# Timing view against its layout

set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set side $::env(VIEWS_SIDE)
set table $::env(VIEWS_TABLE)
puts "lib: $design at the $corner corner, $side side"

# Read the cells of this corner, and the hardened blocks' views of it
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# Read the ports of the level from its netlist
set handle [open $::env(VIEWS_NETLIST)]
set header [read $handle 2000000]
close $handle
set start [string first "module $design " $header]
if {$start < 0} {
  puts "FAIL read no module $design in $::env(VIEWS_NETLIST)"
  exit 1
}
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} \
                                  [string range $header $start end]] {
  lappend ports [list $direction [string trim $range] $name]
}

# Build the layout from its netlist and parasitics, or a wrapper around the timing view
if {$side eq "layout"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design
} else {
  read_liberty $::env(VIEWS_MODEL)
  set wrapper [file join [file dirname $table] ${design}_wrapper.v]
  set handle [open $wrapper w]
  puts $handle "module ${design}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction $range $name;"
  }
  puts $handle "  $design u_view ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_wrapper
}

# Read the constraints as the view was written, with every port delay counted from the clock's edge
# The view holds the level's clock insertion, so both sides leave out the mean arrival that the
# constraints otherwise take as the reference of every port budget.
set ::abstract_views 1
set ::clock_tree_built 0

# Skip the clocks generated on the level's own pins, which the wrapper lacks
# No port of the view is timed against them, since they start inside the level.
if {$side eq "model"} {
  rename create_generated_clock views_create_generated_clock
  proc create_generated_clock {args} {
    if {[catch {uplevel 1 [linsert $args 0 views_create_generated_clock]} message]} {
      puts "lib: generated clock left out on the view side: $message"
    }
  }
}
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  puts "lib: constraints stopped early on the $side side: $message"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Leave out the paths that carry only scan data, as the view was written
if {[catch {source $::env(VIEWS_FUNCTIONAL_SDC)} message]} {
  puts "FAIL exceptions on the $side side: $message"
  puts "LIB FAIL"
  exit 1
}

# The view's arcs hold no derate, so the constraints' derates apply on both sides.
if {$side eq "layout"} {
  read_spef $::env(VIEWS_SPEF)
}

# Record the worst setup and hold slack through every port
set clocks [lmap clock [all_clocks] {
  set sources [get_property $clock sources]
  expr {[llength $sources] ? [get_full_name [lindex $sources 0]] : ""}
}]
set slacks [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} continue

  # A port that reaches no pin has no arc, and its slack is only its own delay
  if {$side eq "layout" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    dict set slacks $name {INF INF}
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  dict set slacks $name [list $setup $hold]
}

if {$side eq "layout"} {
  set handle [open $table w]
  dict for {name values} $slacks {
    puts $handle "$name $values"
  }
  close $handle
  puts "lib: [dict size $slacks] ports of the layout written to $table"
  exit 0
}

# The minimum period that the view states at each clock port, which must not lie above that clock's period
# A chip timed at the block's period would otherwise flag a block that its own sign-off passes.
proc view_min_periods {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set periods [dict create]
  set pattern {related_pin : "([^"]+)";\s+timing_type : minimum_period;\s+rise_constraint\(scalar\) \{\s+}
  append pattern {values\("([-0-9.e]+)"\)}
  foreach {- pin value} [regexp -all -inline $pattern $text] {
    dict set periods $pin $value
  }
  return $periods
}
set stated [view_min_periods $::env(VIEWS_MODEL)]
set period_problems {}
set period_notes {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![llength [get_ports -quiet [get_full_name [lindex $sources 0]]]]} continue
  set port [get_full_name [lindex $sources 0]]
  if {[get_property $clock is_generated]} continue
  set period [get_property $clock period]
  if {![dict exists $stated $port]} {
    lappend period_notes "$port none"
    continue
  }
  set minimum [dict get $stated $port]
  lappend period_notes [format "%s %.2f of %.2f ps" $port $minimum $period]
  if {$minimum > $period} {
    lappend period_problems [format "%s: the view's minimum period %.2f ps lies above the clock's period %.2f ps" \
      $port $minimum $period]
  }
}
if {![dict exists $stated clk]} {
  lappend period_problems "clk: the view states no minimum period"
}
set period_status [expr {[llength $period_problems] ? "FAIL" : "PASS"}]
puts "$period_status period [join $period_notes {, }]"
foreach problem $period_problems {
  puts "  $problem"
}

# Compare each port with the layout
# A view that promises more slack than the layout has is wrong at once; one that promises less only
# wastes margin, so it is allowed a wider band.
set optimism $::env(VIEWS_OPTIMISM_PS)
set pessimism $::env(VIEWS_PESSIMISM_PS)
if {![file exists $table]} {
  puts "FAIL read no layout table $table"
  puts "LIB FAIL"
  exit 1
}
set handle [open $table]
set layout [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set layout [lindex $line 0] [lrange $line 1 2]
}
close $handle

set skipped [expr {[info exists ::env(VIEWS_SKIP_PORTS)] ? $::env(VIEWS_SKIP_PORTS) : ""}]
set compared 0
set unconstrained 0
set worst_over {0 ""}
set worst_under {0 ""}
set problems {}
dict for {name values} $layout {
  if {$name in $skipped} continue
  if {![dict exists $slacks $name]} {
    lappend problems "$name is no pin of the view"
    continue
  }
  foreach check {setup hold} expected $values got [dict get $slacks $name] {
    set finite_expected [string is double -strict $expected]
    set finite_got [string is double -strict $got]
    if {$finite_expected && abs($expected) > 1e20} { set finite_expected 0 }
    if {$finite_got && abs($got) > 1e20} { set finite_got 0 }
    if {!$finite_expected && !$finite_got} {
      incr unconstrained
      continue
    }
    if {$finite_expected != $finite_got} {
      lappend problems "$name $check: layout $expected, view $got"
      continue
    }
    incr compared
    set difference [expr {$got - $expected}]
    if {$difference > [lindex $worst_over 0]} {
      set worst_over [list $difference "$name $check"]
    }
    if {-$difference > [lindex $worst_under 0]} {
      set worst_under [list [expr {-$difference}] "$name $check"]
    }
    if {$difference > $optimism || -$difference > $pessimism} {
      lappend problems [format "%s %s: layout %.1f ps, view %.1f ps" $name $check $expected $got]
    }
  }
}
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
set overall [expr {$status eq "PASS" && $period_status eq "PASS" ? "PASS" : "FAIL"}]
if {[llength $skipped]} {
  puts "lib: left out [join $skipped {, }]"
}
puts [format "%s arcs %d port checks, view at most %g ps above and %g ps below the layout's slack,\
 worst %.2f ps above (%s) and %.2f ps below (%s), %d unconstrained, %d outside" \
  $status $compared $optimism $pessimism [lindex $worst_over 0] [lindex $worst_over 1] \
  [lindex $worst_under 0] [lindex $worst_under 1] $unconstrained [llength $problems]]
foreach problem [lrange $problems 0 9] {
  puts "  $problem"
}
puts "LIB $overall"
exit [expr {$overall eq "PASS" ? 0 : 1}]
