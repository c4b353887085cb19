# Hornby-XBR tile, scan shift

# Shift phase
# In shift the clock pin carries one of the four 200 MHz phases of the top.
create_clock -name clk -period 5000 [get_ports clk]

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
set phase [at_mean_arrival clk]

# Spine inputs
# The top's ingress register on scan_ph0 launches 1250 ps before the scan_ph1 edge of tiles 1 and 7.
# With its 118 ps launch and 450 ps of spine, data arrives 5000 - 1250 + 568 ps after the tile's
# previous edge. The scan_en flop on scan_ph3 stands 1250 ps before tiles 0 and 6 in the same way.
set spine_inputs [get_ports {req_* beat_* rst_n out_enable* tile_id* scan_en}]
set_input_delay {*}$phase -max 4320 $spine_inputs

# Broadcast hold
# Tiles 0 and 6 share scan_ph0 with the ingress registers, and their broadcast arrives no earlier than
# 63 ps after their mean clock at FF. The functional minimum of 35 ps holds here too.
set_input_delay {*}$phase -min 35 [get_ports {req_* beat_*}]
set_input_delay {*}$phase -min 0 [get_ports {rst_n out_enable* tile_id* scan_en}]

# Chain input
# The lockup latch ahead of the tile opens 2500 ps after its launching edge, and the latch and the
# route from the previous tile add up to 500 ps.
set_input_delay {*}$phase -max 3000 [get_ports scan_in*]
set_input_delay {*}$phase -min 0 [get_ports scan_in*]

# Spine outputs
# Tiles 3 and 5 on scan_ph3 launch 1250 ps before the scan_ph0 edge of the top's grant register, and
# the spine, the OR and the setup take 550 ps of that.
set spine_outputs [get_ports {gnt_valid* crd_error*}]
set_output_delay {*}$phase -max 4300 $spine_outputs
set_output_delay {*}$phase -min 0 $spine_outputs

# Chain output
# The lockup latch behind the tile runs on the tile's own phase and closes one period later.
set_output_delay {*}$phase -max 550 [get_ports scan_out*]
set_output_delay {*}$phase -min 0 [get_ports scan_out*]

# Outer edge
# The top holds every other port to 2000 ps in shift, and the route to the die edge adds 40 ps.
set_input_delay {*}$phase -max 2040 [get_ports crd_return*]
set_input_delay {*}$phase -min 0 [get_ports crd_return*]
set_output_delay {*}$phase -max 2040 [get_ports egr_*]
set_output_delay {*}$phase -min 0 [get_ports egr_*]

