# Clock skew over the hierarchy

set corner $::env(CORNER)
set mode $::env(MODE)
set limit $::env(SKEW_LIMIT)
puts "skew: $mode mode at $corner"

# Check the inputs
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
foreach path [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $top_spef $tile_spef $::env(SDC)] {
  if {![file readable $path]} {
    puts "FAIL skew: missing input $path"
    exit 1
  }
}

# Read the corner's cells
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $::env(LIBERTY_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $library]} {
      puts "FAIL skew: missing input $library"
      exit 1
    }
    read_liberty $library
  }
}

# Link the top over the tile netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
with_output_to_variable linked { link_design $::env(TOP) }
if {[regexp {module (\S+) not found} $linked -> missing]} {
  puts "FAIL skew: no Liberty cell or netlist module $missing"
  exit 1
}
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(TILE_MODULE)} {
    lappend tiles [get_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  puts "FAIL skew: $::env(TOP) holds no copy of $::env(TILE_MODULE)"
  exit 1
}
puts "skew: $::env(TOP) linked with [llength $tiles] copies of $::env(TILE_MODULE): $tiles"

# Read each level's parasitics
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts "skew: parasitics from $top_spef, and from $tile_spef for each copy"

# Fail on a loaded net without parasitics
# The report also lists drivers of unloaded nets, such as unread inputs and spare adder outputs, which
# carry no delay and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [expr {[string first / $name] > 0 ? [get_nets -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "FAIL skew: [llength $bare] loaded nets have no parasitics, for example [lrange $bare 0 4]"
  exit 1
}

# Read the mode's constraints
# The port budgets are left against the ideal clock, which saves a timing pass for each clock and moves
# no clock arrival.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Time the design once, so that every pin holds its arrivals
sta::worst_slack_cmd max

# Collect the latency of every register on each clock
# Each latency is the midpoint of early and late arrival, as in sign-off's own skew figure, so that the
# derate between the two is not counted as skew. The clocks are read from the arrivals at each pin,
# because case analysis blocks clocks that the register query still returns.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $tiles} {
    set level top
  }
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name]} {
        dict lappend arrivals $name [$path arrival]
      }
    }
    $paths finish
  }
  dict for {name times} $arrivals {
    set edge [lindex [[get_clocks $name] waveform] 0]
    set midpoint [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 - $edge}]
    lappend latency($name,$level) [sta::time_sta_ui $midpoint]
  }
}

# Print each level's spread and judge a group of levels
proc judge {name levels} {
  global limit latency
  set all {}
  foreach level $levels {
    if {![info exists latency($name,$level)]} {
      puts "FAIL skew_$name: no register of $level is on $name"
      return 0
    }
    set times $latency($name,$level)
    puts [format "skew: %s at %s: %d registers, latency %.1f to %.1f ps" $name $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend all {*}$times
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s skew_%s: %.1f ps over %d registers of %s, at most %s ps" $verdict $name $skew [llength $all] $levels $limit]
  return [expr {$verdict eq "PASS"}]
}

if {$mode eq "func"} {

  # Judge the core clock over the top and every copy
  set passed [judge $::env(CORE_CLOCK) [concat top $tiles]]

} else {

  # Judge each phase over the copies it clocks
  set passed 1
  set unclocked $tiles
  foreach clock [get_clocks $::env(PHASE_CLOCKS)] {
    set name [get_name $clock]
    if {[info exists latency($name,top)]} {
      set times $latency($name,top)
      puts [format "skew: %s at top: %d registers, latency %.1f to %.1f ps, not judged" $name \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set reached {}
    foreach key [array names latency $name,*] {
      if {$key ne "$name,top"} {
        lappend reached [lindex [split $key ,] 1]
      }
    }
    set reached [lsort -dictionary $reached]
    if {![llength $reached]} {
      puts "FAIL skew_$name: the phase clocks no tile"
      set passed 0
      continue
    }
    set passed [expr {[judge $name $reached] && $passed}]
    foreach tile $reached {
      set unclocked [lsearch -all -inline -not -exact $unclocked $tile]
    }
  }
  if {[llength $unclocked]} {
    puts "FAIL skew: no phase clocks $unclocked"
    set passed 0
  }
}

if {!$passed} {
  exit 1
}
