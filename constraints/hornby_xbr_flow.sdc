# Hornby-XBR top, place and route

# Core clock
create_clock -name clk -period 853.333 [get_ports clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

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

# Functional and shift clocks
# scan_mode and scan_en stay free, so both modes are timed and repaired in one pass. The clock
# multiplexers pass either clk and reg_clk or the phases, never both at once.
set_clock_groups -logically_exclusive -group {clk reg_clk} -group {scan_clk scan_ph0 scan_ph1 scan_ph2 scan_ph3}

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
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set first_phase [at_mean_arrival scan_ph0]
set last_phase [at_mean_arrival scan_ph3]

# Ingress and grants
set south_inputs [get_ports {req_valid* req_dest* req_class* beat_*}]
set_input_delay {*}$core -max 340 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set south_outputs [get_ports {req_ready gnt_valid*}]
set_output_delay {*}$core -max 340 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Egress and credits
set_output_delay {*}$core -max 385 [get_ports egr_*]
set_output_delay {*}$core -min 0 [get_ports egr_*]
set_input_delay {*}$core -max 425 [get_ports crd_return*]
set_input_delay {*}$core -min 0 [get_ports crd_return*]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 4500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports
# scan_in feeds the top's own chains on scan_ph0, and scan_en is sampled by one flop on scan_ph3. The
# chains end on lockup latches of tiles 3 and 5, which open on the falling edge of scan_ph3.
set_input_delay {*}$first_phase -max 2000 [get_ports scan_in*]
set_input_delay {*}$first_phase -min 0 [get_ports scan_in*]
set_input_delay {*}$last_phase -max 2000 [get_ports scan_en]
set_input_delay {*}$last_phase -min 0 [get_ports scan_en]
set_output_delay {*}$last_phase -clock_fall -max 2000 [get_ports scan_out*]
set_output_delay {*}$last_phase -clock_fall -min 0 [get_ports scan_out*]
# In the functional mode scan_in sits with the ingress on the south edge and takes its budget on clk (the
# functional constraints). Without it the repair saw scan_in only against the phase's 2000 ps and strung delay
# cells on a scan_in path that then missed functional setup by 49 ps at SS (P14). scan_out keeps the phase
# alone: with both modes' clocks free here, the last lockup latch of a chain reads 250 ps short of the core
# budget on it, a path that the functional constraints do not hold (P14), and the repair spent its rounds on it.
set_input_delay {*}$core -max 340 -add_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_in*]

# Reset pins
# rst_n and reg_rst_n are asynchronous and reach their two-flop synchronizers. rst_n also stops the
# register block's error transfers at once, through the logic ahead of its acknowledge and clear request.
# One core period bounds each path, and hold is not checked on an asynchronous edge.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -comment "asynchronous reset pins"

# Register and core clocks
# reg_clk comes from its own source and has no phase relation to clk. Paths stay timed (-allow_paths)
# so that the bounds below apply to them.
set_clock_groups -asynchronous -allow_paths -group clk -group reg_clk
# Every crossing ends on a two-flop synchronizer, or on a clear mask that is held while the clear
# request is synchronized. One core period, the shorter of the two, bounds each one.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between unrelated edges.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
