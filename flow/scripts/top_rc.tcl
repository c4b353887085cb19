# Top wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate signal wires on the spine's layers
# The long nets are held to M4 to M7, so vertical runs take the mean of M5 and M7 and horizontal runs the
# mean of M4 and M6. The platform's single value lies near M3 and would double the delay of a spine wire.
set_wire_rc -signal \
  -v_resistance 1.59158E-02 -v_capacitance 1.59312E-01 \
  -h_resistance 1.60851E-02 -h_capacitance 1.82790E-01
