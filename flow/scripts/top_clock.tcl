# Top clock structure

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tiles [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $::env(TILE_MASTER)"] {get_full_name $inst}]]
source [file join [file dirname [info script]] top_clock_procs.tcl]

# Estimate clock wires on M5
# The spine's clock nets run most of their length on M5, at about a third of the platform's clock value.
set_wire_rc -clock -layer M5

# Find the clock multiplexers
# The functional input of every multiplexer is the clk or reg_clk pin, and the test input is one of the
# phases, whose generated clocks stand on the phase drivers.
set clock_net [[$block findBTerm clk] getNet]
set register_clock_net [[$block findBTerm reg_clk] getNet]
set multiplexers {}
foreach net [list $clock_net $register_clock_net] clock {clk reg_clk} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend multiplexers [$iterm getInst]
      set mux_clock([$iterm getInst]) $clock
    }
  }
}
set phase_drivers {}
foreach clock [get_clocks scan_ph*] {
  foreach pin [get_property $clock sources] {
    lappend phase_drivers [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  }
}
puts "Clock: [llength $multiplexers] clock multiplexers and [llength $phase_drivers] phase drivers"

# Gather them at the foot of the spine
# The functional clock then reaches every multiplexer over a few microns, and each phase reaches its two
# tiles' multiplexers together. The cluster sits just above the port slices, right over the clk pin, and
# takes along the inverters that drive only one multiplexer's select and the shift counter.
set pin_box [[$block findBTerm clk] getBBox]
set foot_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set foot_y [expr {[$core yMin] + round(($::env(TOP_SLICE_HEIGHT) + $::env(TOP_CLOCK_FOOT_RISE)) * $dbu)}]
set cells [concat $multiplexers $phase_drivers]
foreach mux $multiplexers {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2 && [net_driver $net] ne "NULL"} {
      lappend cells [net_driver $net]
    }
  }
}

# Take the shift counter along with its phase drivers
# Walk back from each driver through the gates between it and the counter flops.
set nets {}
foreach driver $phase_drivers {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [net_driver $net]
  if {$driver eq "NULL" || $driver in $cells} {
    continue
  }
  lappend cells $driver
  if {[[$driver getMaster] isSequential]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {$foot_x - $width / 2}]
foreach inst $cells {
  $inst setLocation $x $foot_y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
set foot_x [expr {double($foot_x) / $dbu}]
set foot_y [expr {double($foot_y) / $dbu}]
puts [format "Clock: multiplexers and phase drivers placed around x %.2f, y %.2f" $foot_x $foot_y]

# Buffer the clk and reg_clk pins at the foot
# The pin's own driver would otherwise carry ten multiplexers and the wire up from the die edge.
foreach port {clk reg_clk} {
  clock_buffer $::env(TOP_CLOCK_BUFFER) $port ${port}_pin_buffer $foot_x [expr {$foot_y - 1.0}]
}

# Give each tile's clock run its own track up the spine
# The eight runs stand TOP_CLOCK_TRUNK_PITCH apart, so that they do not all cross the crowded spine mouth in
# one gcell. The pads in front of a run and its lockup branch start at the run's own x, so that they do
# not pile up at the multiplexers.
set trunk_index 0
foreach tile $tiles {
  set tile_trunk_x($tile) [expr {$foot_x + ($trunk_index - ([llength $tiles] - 1) / 2.0) * $::env(TOP_CLOCK_TRUNK_PITCH)}]
  incr trunk_index
}

# Find each tile's multiplexer and split off the lockup latches
# A tile's clock also opens the lockup latches after its chains, which sit by the next tile's scan inputs.
# They get a branch of their own from the multiplexer, so that the repeaters up the spine drive the tile pin alone.
set buffer_cell $::env(TOP_CLOCK_BUFFER)
set tree_nets {}
foreach tile $tiles {
  set net [[[$block findInst $tile] findITerm clk] getNet]
  set tile_mux($tile) [net_driver $net]
  set latches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst $tile]} {
      lappend latches [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $latches]} {
    set branch [$block findInst [get_full_name [clock_buffer $buffer_cell $latches ${tile}_lockup_clock \
      $tile_trunk_x($tile) [expr {$foot_y + 1.0}]]]]
    lappend tree_nets [[$branch findITerm Y] getNet]
    lappend late_roots [list $branch clk [lmap pin $latches {get_full_name $pin}]]
  }
}

# Repeat each tile's clock up the spine
# The repeaters follow the middle of the spine up to the row of the tile's clock pin and then turn to the
# pin, one at the foot and then one every TOP_CLOCK_STAGE microns at most. The one at the foot keeps the
# long wires off the multiplexer and off the pads put in front of it.
set stage $::env(TOP_CLOCK_STAGE)
foreach tile $tiles {
  set trunk_x $tile_trunk_x($tile)
  set pin_box [[[$block findInst $tile] findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set inward [expr {$pin_x < $foot_x ? 2.0 : -2.0}]
  set rise [expr {$pin_y - $foot_y}]
  set length [expr {$rise + abs($pin_x + $inward - $trunk_x)}]
  lappend run_lengths $length
  set count [expr {max(1, int(ceil($length / $stage)))}]
  set load [get_pins $tile/clk]
  for {set index $count} {$index >= 0} {incr index -1} {
    set run [expr {$length * $index / $count}]
    if {$run <= $rise} {
      set x $trunk_x
      set y [expr {$foot_y + $run}]
    } else {
      set x [expr {$trunk_x + ($pin_x > $trunk_x ? 1 : -1) * ($run - $rise)}]
      set y $pin_y
    }
    set repeater [clock_buffer $buffer_cell $load ${tile}_clock_repeater$index $x $y]
    set load [input_pin [$block findInst [get_full_name $repeater]]]
  }
  set first($tile) $load
  puts [format "Clock: %s, %.1f um from the multiplexer, %d repeaters" $tile $length [expr {$count + 1}]]
}

# Move the lockup latches beside the scan inputs that they feed
# A lockup latch passes its bit half a period after its launching clock, so the long wire goes ahead of
# it, where the full period is. The top's own lockups need this most, since they run on the late top tree.
# Each latch takes the next drive strength, because it now drives the tile's scan input pin directly.
set moved 0
set stale_buffers {}
foreach tile $tiles {
  foreach iterm [[$block findInst $tile] getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set buffers {}
    set latch [net_driver [$iterm getNet]]
    while {$latch ne "NULL" && [regexp {^BUF} [[$latch getMaster] getName]]} {
      lappend buffers [$latch getName]
      set latch [net_driver [[input_iterm $latch] getNet]]
    }
    if {$latch eq "NULL" || ![[$latch getMaster] isSequential]} {
      continue
    }
    lappend stale_buffers {*}$buffers
    set stronger [[ord::get_db] findMaster [string map {x1_ x2_} [[$latch getMaster] getName]]]
    if {$stronger ne "NULL"} {
      $latch swapMaster $stronger
    }
    set pin_box [$iterm getBBox]
    set inward [expr {[$pin_box xMin] < round($foot_x * $dbu) ? 2 * $dbu : -2 * $dbu - [[$latch getMaster] getWidth]}]
    $latch setLocation [expr {[$pin_box xMin] + $inward}] [$pin_box yMin]
    incr moved
  }
}

# Take out the buffers that the old wire needed
if {[llength $stale_buffers]} {
  remove_buffers {*}$stale_buffers
}
puts "Clock: $moved lockup latches moved beside the scan inputs that they feed, [llength $stale_buffers] buffers taken out"
detailed_placement

# Build the trees of the top's own registers
# Only the nets behind the core and register multiplexers and the lockup branches get a tree. The tiles'
# repeaters and the phase nets stay as built, and the scan_clk pin gets a buffer for its two counter flops.
foreach mux $multiplexers {
  set net [[$mux findITerm Y] getNet]
  set tile_driver 0
  foreach tile $tiles {
    if {$mux eq $tile_mux($tile)} {
      set tile_driver 1
    }
  }
  if {!$tile_driver} {
    lappend tree_nets $net
    lappend top_roots $mux
  }
}
lappend tree_nets [[$block findBTerm scan_clk] getNet]

# Lead the top's own trees round a loop up the spine
# The far tiles' clock runs are mostly wire, which hardly changes between corners, while the pads that
# held the top's trees behind them are cells, which do. So each top tree starts behind a loop of the same
# repeaters at the same spacing, as long as the longest tile run, up the spine beside the runs and back
# down. Its clock then holds the far tiles' mix of wire and cells and follows them at every corner, and
# pads make up only the difference between the tree and the tile's insertion delay.
set loop_length [expr {$::env(TOP_CLOCK_LOOP_SHARE) * [tcl::mathfunc::max {*}$run_lengths]}]
set loop_count [expr {max(2, int(ceil($loop_length / $stage)))}]
set loop_index 0
set loop_nets {}
foreach mux $top_roots {
  set offset [expr {([llength $tiles] / 2.0 + 0.5 + 2 * $loop_index) * $::env(TOP_CLOCK_TRUNK_PITCH)}]
  set up_x [expr {$foot_x + ($loop_index % 2 ? -1 : 1) * $offset}]
  set down_x [expr {$foot_x + ($loop_index % 2 ? -1 : 1) * ($offset + $::env(TOP_CLOCK_TRUNK_PITCH))}]
  incr loop_index
  set net [[$mux findITerm Y] getNet]
  set position [lsearch -exact $tree_nets $net]
  set last ""
  for {set index $loop_count} {$index >= 1} {incr index -1} {
    set run [expr {$loop_length * $index / $loop_count}]
    if {$run <= $loop_length / 2} {
      set x $up_x
      set y [expr {$foot_y + $run}]
    } else {
      set x $down_x
      set y [expr {$foot_y + $loop_length - $run}]
    }
    set repeater [$block findInst [get_full_name [clock_buffer $buffer_cell [$net getName] \
      [$mux getName]_loop$index $x $y]]]
    if {$last eq ""} {
      set last $repeater
    }
    set net [[$mux findITerm Y] getNet]
  }
  set loop_end($mux) $last
  set tree_net [[$last findITerm Y] getNet]
  set tree_nets [lreplace $tree_nets $position $position $tree_net]
  set driver $last
  while {[set input [[input_iterm $driver] getNet]] ne [[$mux findITerm Y] getNet]} {
    lappend loop_nets [$input getName]
    set driver [net_driver $input]
  }
  puts [format "Clock: tree of %s behind a loop of %d repeaters over %.1f um" [$mux getName] $loop_count $loop_length]
}
detailed_placement

clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Even out the tile pins at the slow corner
# The nearer tiles get pad cells in front of their first repeater, one a round, until each is within
# TOP_CLOCK_STEP of the far tiles. The pads scale with the corner and the far tiles' wire does not, so at
# the fast corner the far tiles stay some tens of ps behind.
set pad_cell $::env(TOP_CLOCK_PAD_CELL)
set arrivals [lmap tile $tiles {clock_arrival $tile/clk clk slow}]
set reference [tcl::mathfunc::max {*}$arrivals]
for {set round 1} {$round <= 20} {incr round} {
  set padded 0
  foreach tile $tiles arrival $arrivals {
    if {$reference - $arrival > $::env(TOP_CLOCK_STEP)} {
      set pad [clock_buffer $pad_cell $first($tile) ${tile}_clock_pad $tile_trunk_x($tile) $foot_y]
      set first($tile) [input_pin [$block findInst [get_full_name $pad]]]
      incr padded
    }
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
  set arrivals [lmap tile $tiles {clock_arrival $tile/clk clk slow}]
}
foreach corner {slow fast} {
  set arrivals [lmap tile $tiles {clock_arrival $tile/clk clk $corner}]
  set latest($corner) [tcl::mathfunc::max {*}$arrivals]
  puts [format "Clock: tile pins at the %s corner from %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] $latest($corner)]
}

# Hold the tiles' clock runs as built, and widen them where TOP_CLOCK_WIDE asks
# Double width and spacing were meant to keep each run's delay near the estimate. The router wrote every
# segment of those runs at the default width, while the global router still reserved the wide tracks,
# which crowded the spine's mouth, so the rule is off by default.
if {$::env(TOP_CLOCK_WIDE)} {
  create_ndr -name spine_clock -width {M2:M7 *2} -spacing {M2:M7 *2}
}
set ::top_clock_nets $loop_nets
set widened 0
foreach tile $tiles {
  set net [[[$block findInst $tile] findITerm clk] getNet]
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
    if {$::env(TOP_CLOCK_WIDE)} {
      assign_ndr -ndr spine_clock -net [$net getName]
      incr widened
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend ::top_clock_nets [$net getName]
    set net [[input_iterm $driver] getNet]
  }
}
puts "Clock: $widened nets of the tiles' clock runs widened"

# Delay the late trees behind the tiles' insertion delay
# The tiles' registers sit their insertion delay behind the clock pin, so the top's registers are clocked
# that much after the latest pin, less TOP_CLOCK_LEAD, which gives the ingress stage some of the grant
# stage's slack. The register tree gets the same latency, because both trees run on scan_ph0 in shift, and
# so do the lockup latches after each tile, which then open when the tile's own registers launch.
# One pad is timed first, and the rest follow in one go.
set view [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(TILE_MASTER)*]
set insertion [tile_insertion_delay $view]
set target [expr {$latest(slow) + $insertion - $::env(TOP_CLOCK_LEAD)}]
puts [format "Clock: tile insertion delay %.1f ps, so the late trees aim at %.1f ps" $insertion $target]
# The pads of the core and register trees go after their loops, beside the trees' roots, where each pad
# drives a short wire and takes a small step. Every late pad starts at its root's x: in P9 and P10's first
# runs they all started at the multiplexers and were legalized into a pile that reached the spine's mouth.
foreach mux $top_roots {
  lappend late_roots [list $loop_end($mux) $mux_clock($mux) {}]
}
proc late_latency {clock pins} {
  if {![llength $pins]} {
    return [mean [top_latencies $clock slow]]
  }
  return [mean [lmap pin $pins {clock_arrival $pin $clock slow}]]
}
foreach root $late_roots {
  lassign $root driver clock pins
  set before [late_latency $clock $pins]
  set root_box [$driver getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
  set pads 1
  while {$pads > 0} {
    for {set index 0} {$index < $pads} {incr index} {
      clock_buffer $pad_cell [[[$driver findITerm Y] getNet] getName] late_clock_pad $root_x $foot_y
    }
    estimate_parasitics -placement
    set after [late_latency $clock $pins]
    set delay [expr {($after - $before) / $pads}]
    set pads [expr {$delay > 0 ? int(round(($target - $after) / $delay)) : 0}]
    set before $after
  }
  puts [format "Clock: tree of %s at a mean of %.1f ps, %.1f ps a pad" [$driver getName] $after $delay]
}

# Clock the grant registers behind the rest of the core tree
# The tile-to-grant stage runs the length of the spine from the far tiles' late registers, so the grant
# registers, found as the drivers of gnt_valid, take TOP_GRANT_CLOCK_DELAY of useful skew. That keeps
# them inside the port skew allowed on clk and inside the tiles' spread of latency.
set grant_groups {}
foreach pin [get_fanin -to [get_ports gnt_valid*] -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict lappend grant_groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
set grant_pins [concat {*}[dict values $grant_groups]]
set aim [expr {[mean [top_latencies clk slow]] + $::env(TOP_GRANT_CLOCK_DELAY)}]
dict for {net pins} $grant_groups {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $pins 0]]]]]
  lassign [$inst getLocation] x y
  set grant_place($net) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set grant_front($net) $pins
  set grant_latency($net) [mean [lmap pin $pins {clock_arrival $pin clk slow}]]
  set grant_step($net) 0.0
}
for {set round 1} {$round <= 10} {incr round} {
  set padded {}
  dict for {net pins} $grant_groups {
    if {$aim - $grant_latency($net) > $grant_step($net) / 2} {
      set pad [clock_buffer $pad_cell $grant_front($net) grant_clock_pad {*}$grant_place($net)]
      set grant_front($net) [get_full_name [input_pin [$block findInst [get_full_name $pad]]]]
      lappend padded $net
    }
  }
  estimate_parasitics -placement
  foreach net $padded {
    set latency [mean [lmap pin [dict get $grant_groups $net] {clock_arrival $pin clk slow}]]
    set grant_step($net) [expr {$latency - $grant_latency($net)}]
    set grant_latency($net) $latency
  }
  if {![llength $padded]} {
    break
  }
}
puts [format "Clock: %d grant registers on %d nets at a mean of %.1f ps, aimed at %.1f" [llength $grant_pins] \
  [dict size $grant_groups] [mean [lmap pin $grant_pins {clock_arrival $pin clk slow}]] $aim]

# Clock the scan enable flop near the other port registers of its phase
# The flop samples the scan_en pin on scan_ph3, whose other port registers are the lockup latches at the
# chain ends, held behind the late aim above. A clock buffer at the foot drives the flop over its long
# wire, and pads in front of the buffer bring its latency up to TOP_SCAN_ENABLE_LEAD before the latches'
# mean. That stays inside the port skew allowed on the phase and leaves the enable tree time to reach
# the tiles before the next phase.
set latch_pins {}
foreach root $late_roots {
  foreach pin [lindex $root 2] {
    if {[clock_arrival $pin scan_ph3 slow] ne ""} {
      lappend latch_pins $pin
    }
  }
}
foreach driver $phase_drivers {
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential] || ![llength $latch_pins]} {
        continue
      }
      set clock_pin [get_pins [$flop getName]/[[$load getMTerm] getName]]
      set aim [expr {[mean [lmap pin $latch_pins {clock_arrival $pin scan_ph3 slow}]] - $::env(TOP_SCAN_ENABLE_LEAD)}]
      set buffer [$block findInst [get_full_name [clock_buffer $buffer_cell $clock_pin scan_enable_clock \
        $foot_x [expr {$foot_y + 1.0}]]]]
      set front [input_pin $buffer]
      estimate_parasitics -placement
      set before [clock_arrival [get_full_name $clock_pin] scan_ph3 slow]
      set pads 1
      while {$pads > 0} {
        for {set index 0} {$index < $pads} {incr index} {
          set pad [$block findInst [get_full_name [clock_buffer $pad_cell $front scan_enable_pad $foot_x $foot_y]]]
          set front [input_pin $pad]
        }
        estimate_parasitics -placement
        set after [clock_arrival [get_full_name $clock_pin] scan_ph3 slow]
        set delay [expr {($after - $before) / $pads}]
        set pads [expr {$delay > 0 ? int(round(($aim - $after) / $delay)) : 0}]
        set before $after
      }
      puts [format "Clock: %s at %.1f ps on scan_ph3, aimed at %.1f" [$flop getName] $after $aim]
    }
  }
}

# Keep the hand-built cells and the tiles' clock runs through repair, and legalize them
# The repairs would otherwise size the pads away or rebuffer the spine's clock, and undo the balance.
# The net at each multiplexer stays free, so that pads can still go in front of the runs.
set_dont_touch $::top_clock_cells
set_dont_touch [get_nets $::top_clock_nets]
detailed_placement
estimate_parasitics -placement
puts "Clock: [llength $::top_clock_cells] cells built by hand"
