# Hornby-XBR top, scan shift

# Shift clock and phases
create_clock -name scan_clk -period 1250 [get_ports scan_clk]
# Phase 0 follows the first counter flop, high for two of every four scan_clk periods.
create_generated_clock -name scan_ph0 -source [get_ports scan_clk] -edges {1 5 9} [get_pins u_test_clock.u_phase0_driver/Y]
# Phase 1 follows the second counter flop, one scan_clk period behind.
create_generated_clock -name scan_ph1 -source [get_ports scan_clk] -edges {3 7 11} [get_pins u_test_clock.u_phase1_driver/Y]
# Phase 2 is the first counter flop inverted.
create_generated_clock -name scan_ph2 -source [get_ports scan_clk] -edges {5 9 13} [get_pins u_test_clock.u_phase2_driver/Y]
# Phase 3 is the second counter flop inverted.
create_generated_clock -name scan_ph3 -source [get_ports scan_clk] -edges {7 11 15} [get_pins u_test_clock.u_phase3_driver/Y]

# Select the phases
# Shift ties scan_mode high, so every clock multiplexer passes its phase and clk and reg_clk reach no
# register. scan_en stays a timed input.
set_case_analysis 1 [get_ports scan_mode]

# Hold the resets released
# The tester holds rst_n and reg_rst_n high for the whole shift. Both reach the D pins of their
# synchronizers' first stages, and rst_n also the register block's error acknowledge logic. Each of
# these registers takes its scan input while scan_en is high, so neither pin moves a register in this
# mode and neither is timed.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Apply uncertainty and variation
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
# Set abstract_views before reading this file when timing views are written, because the view would
# otherwise count the input driver into every arc.
set_load 5 [all_outputs]
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
foreach phase {0 1 2 3} {
  set reference($phase) [at_mean_arrival scan_ph$phase]
}

# South edge on scan_ph0
# The top's core and register domains both run on scan_ph0 in shift.
set south_inputs [get_ports {req_valid* req_dest* req_class* beat_* reg_req reg_write reg_addr* reg_wdata* rst_n reg_rst_n scan_in*}]
set_input_delay {*}$reference(0) -max 2000 $south_inputs
set_input_delay {*}$reference(0) -min 0 $south_inputs
set south_outputs [get_ports {req_ready gnt_valid* reg_ack reg_rdata*}]
set_output_delay {*}$reference(0) -max 2000 $south_outputs
set_output_delay {*}$reference(0) -min 0 $south_outputs

# Shift enable on scan_ph3
# scan_en is sampled by one flop on scan_ph3.
set_input_delay {*}$reference(3) -max 2000 [get_ports scan_en]
set_input_delay {*}$reference(3) -min 0 [get_ports scan_en]

# Chain outputs on the falling edge of scan_ph3
# The chains end on lockup latches of tiles 3 and 5, which open on the falling edge of scan_ph3, so
# scan_out is budgeted from that edge.
set_output_delay {*}$reference(3) -clock_fall -max 2000 [get_ports scan_out*]
set_output_delay {*}$reference(3) -clock_fall -min 0 [get_ports scan_out*]

# Egress and credits on their tile's phase
# Tile t serves outputs 4t to 4t+3, and its egress and credit pins connect straight to it.
foreach tile {0 1 2 3 4 5 6 7} phase {0 1 2 3 2 3 0 1} {
  set egress {}
  set credits {}
  for {set output [expr {4 * $tile}]} {$output < 4 * $tile + 4} {incr output} {
    lappend egress "egr_valid\[$output\]" "egr_last\[$output\]"
    for {set bit [expr {32 * $output}]} {$bit < 32 * $output + 32} {incr bit} {
      lappend egress "egr_data\[$bit\]"
    }
    lappend credits "crd_return\[$output\]"
  }
  set_output_delay {*}$reference($phase) -max 2000 [get_ports $egress]
  set_output_delay {*}$reference($phase) -min 0 [get_ports $egress]
  set_input_delay {*}$reference($phase) -max 2000 [get_ports $credits]
  set_input_delay {*}$reference($phase) -min 0 [get_ports $credits]
}
