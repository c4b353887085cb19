# Hornby-XBR top, extra margin for the repair on the routed layout
#
# Read by the routed repair only, after the flow's constraints; placement, the clock tree and sign-off
# time without it. The repair times the top on the tile's timing view, which reads up to 0.18 ps kinder
# than the tile's own layout on its port paths (the read-back of the slow view, release run R1), and it
# mends each path to 0 ps in that view: R1 ended 0.1 ps short of setup in flat timing at SS, on a path
# into a tile. One ps more setup uncertainty at the tiles' clock pins, 27 ps instead of 26 ps, makes the
# repair leave that margin on every path that a tile captures, the credit inputs included, and on no
# other path (runs P11 and P12).
set_clock_uncertainty -setup 27 [get_pins u_tile*/clk]
