# Hornby-XBR functional timing views: the exception read after each level's own constraints
#
# The functional timing views leave out the paths that carry only scan data, so that those set neither a
# view's minimum period nor its arcs. Functional use holds scan_en low: every scan flop then takes its
# functional input, and nothing that arrives at its scan input (SI) is captured. The equivalence of each
# level's hand-off netlist with the RTL (make views-check), proven with scan_en and scan_mode at 0 and the
# scan outputs taken off, shows it: the netlist then behaves as the RTL at every output, and at the top at
# every pin of the tiles, while no register of the RTL has a scan input. The lockup latches lie on the scan
# chains alone: each takes a chain's last scan output and drives the next chain's first scan input or a
# scan_out port, which functional use ignores; this file stops the session if a latch reaches anything else.
#
# The timing checks of the scan flops' SI pins and of the lockup latches' D pins are therefore disabled,
# which ends every scan data path. A path exception to those pins would not serve: the timer's model writer
# leaves out exceptions given with -to or -through. The shift constraints time these paths, and sign-off
# judges them in mode shift; the project's constraints of both modes do not read this file.

set views_scan_flops [get_cells -quiet -of_objects \
  [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]]
set views_lockups [all_registers -level_sensitive]

# Hold each latch to the scan chains: its fanout, traced through every arc, ends only at scan inputs, at a
# hardened block's scan_in pins or at scan_out ports
foreach views_latch $views_lockups {
  set views_latch_q [get_pins -of_objects $views_latch -filter "direction == output"]
  foreach views_end [get_fanout -from $views_latch_q -endpoints_only -flat -trace_arcs all] {
    set views_name [get_full_name $views_end]
    if {[llength [get_ports -quiet $views_name]]} {
      set views_scan [string match "scan_out*" $views_name]
    } else {
      set views_pin [get_property $views_end lib_pin_name]
      set views_scan [expr {$views_pin eq "SI" || [string match "scan_in*" $views_pin]}]
    }
    if {!$views_scan} {
      error "views: lockup latch [get_full_name $views_latch] reaches $views_name,\
 which takes more than scan data"
    }
  }
}

if {[llength $views_scan_flops]} {
  set_disable_timing -from CLK -to SI $views_scan_flops
}
if {[llength $views_lockups]} {
  set_disable_timing -from CLK -to D $views_lockups
}
puts "views: timing checks of [llength $views_scan_flops] scan inputs and [llength $views_lockups]\
 lockup latches disabled in the functional timing view"
