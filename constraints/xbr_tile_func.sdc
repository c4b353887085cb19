# Hornby-XBR tile, functional mode

# Core clock
create_clock -name clk -period 853.333 [get_ports clk]

# Hold scan shift off
# The shift enable is tied low in functional use, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Spine inputs
# The top's ingress register launches in 118 ps and the buffered spine takes up to 450 ps, so the
# broadcast reaches the pins 570 ps after the edge. Reset, the tile number, enables and the chain
# links come the same way.
set spine_inputs [get_ports {req_* beat_* rst_n out_enable* tile_id* scan_in*}]
set_input_delay {*}$core -max 570 $spine_inputs

# Broadcast hold
# The broadcast leaves the ingress registers and the spine's repeaters no earlier than 68 ps after the
# mean clock of the nearest tile at FF, in either mode. The minimum keeps 33 ps of that for the top's
# clock and placement to move, so hold repair no longer pads every broadcast bit in the tile.
set broadcast [get_ports {req_* beat_*}]
set_input_delay {*}$core -min 35 $broadcast
set_input_delay {*}$core -min 0 [get_ports {rst_n out_enable* tile_id* scan_in*}]

# Spine outputs
# The grants cross the spine back south (450 ps), pass the top's OR of eight tiles (56 ps) and meet the
# grant register's setup (44 ps). Credit errors and chain links are held to the same 550 ps.
set spine_outputs [get_ports {gnt_valid* crd_error* scan_out*}]
set_output_delay {*}$core -max 550 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Outer edge
# The top passes egress and credits straight through, so its pin budgets of 385 and 425 ps grow by
# 40 ps for the route and port buffer between the tile's outer edge and the die edge.
set_input_delay {*}$core -max 465 [get_ports crd_return*]
set_input_delay {*}$core -min 0 [get_ports crd_return*]
set_output_delay {*}$core -max 425 [get_ports egr_*]
set_output_delay {*}$core -min 0 [get_ports egr_*]

