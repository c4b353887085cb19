# Hierarchy case, functional mode

# Core clock
create_clock -name clk -period 853.333 [get_ports clk]

# Apply uncertainty and variation
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive, load and budget the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 340 [get_ports d]
set_input_delay -clock clk -min 100 [get_ports d]
set_output_delay -clock clk -max 340 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
