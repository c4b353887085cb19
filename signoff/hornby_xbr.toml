# Hornby-XBR top

# The bump feed points follow the layout, so they are read from the file that the floorplan writes beside it
# (sources), and the tiles' power comes from the file that tile_power names.
include = ["signoff/hornby_xbr.limits.toml", "$sources", "$tile_power"]
design = "design.json"
patience = 3

# Functional and shift IR are variants that differ only in power. The shift case is the busiest stagger
# window: -D variant=shift -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5"
# -D window=shift_window -D tile_power=build/checks/xbr_tile_window_power.toml. The top's window holds
# whole cycles of scan_clk, its busiest clock in shift, so the command takes the top's own cells over the
# window; each tile counts at its window power bound, which make check-shift-ir writes from the tile's
# whole 5 ns shift cycle, since the tile's own window run stays open (see signoff/pending).
name = "hornby_xbr-$variant"

[vars]
variant = "func"
power_mode = "func"
run = "test=workload"
window = "workload"
tile_power = "signoff/hornby_xbr_tile_power.toml"

# Tile views from the tile flow, and the top's layout
tile_views = "build/flow/xbr_tile/results/asap7/xbr_tile/base"
layout = "build/flow/hornby_xbr/results/asap7/hornby_xbr/base"
sources = "$layout/power_sources.toml"

[files]
synth = "build/synth/hornby_xbr/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hornby_xbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornby_xbr_shift.sdc"]

# The tile, hardened once and placed eight times
[[macro]]
name = "xbr_tile"
lef = "$tile_views/xbr_tile.lef"
gds = "$tile_views/6_final.gds"
# Every variant names the tile's functional run, which passes on the same GDS and RTL; the shift variants
# set the tile's power through tile_power instead of taking it from that run.
report = "build/signoff/xbr_tile-func/report.json"
lib = { slow = "$tile_views/xbr_tile_slow.lib", typical = "$tile_views/xbr_tile_typical.lib", fast = "$tile_views/xbr_tile_fast.lib" }

# No crossing or static input is bounded by more than one core period
[timing]
max_delay_ns = 0.853333

# The phases are defined in func only to clock the scan_en flop, at their own divided period
[[timing.clock]]
name = "scan_ph*"
modes = ["func"]
period_ns = 5.0

# The grant registers are clocked behind the rest of the core tree for the tile-to-grant stage, up to about
# 50 ps from the mean of the port registers. gnt_valid keeps its 340 ps output budget, timed from their
# own clock.
[[timing.offset]]
name = ["u_grant_merge.gnt_valid*"]
reason = "useful skew for the tile-to-grant spine stage, whose far tiles launch on the hierarchy's latest clock pins; the gnt_valid output paths are timed from the grant registers' own clock and meet their budget"

# Scan ports in func sit on the south edge with the ingress
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.34]

# Pin resets
# rst_n also stops the register block's error transfers at once, ahead of its synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_regs.ack_q*", "u_regs.clear_request*"]
modes = ["func"]
reason = "the core reset on the pin qualifies the error acknowledge and the start of a clear, so that no error transfer completes while the core is in reset; in any reg_clk cycle it can change only one of the two registers, either value is a legal outcome (the transfer completes now or after the reset), and the read data, clear masks and clear release do not depend on it; the release follows req_ready through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and are released through two-flop synchronizers, reg_rst_n in both clocks"

[[crossing]]
scheme = "static"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets released for the whole shift, and case analysis holds them at 1; they reach only synchronizer first stages, which take their scan inputs while scan_en is high"

# Register block to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.out_enable_reg*"]
reason = "each OUT_ENABLE bit crosses on its own two-flop synchronizer, and a change only pauses or resumes its output"

# Write-one-to-clear handshake and core readiness
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request*", "u_errors.clear_acknowledge*", "u_reset.req_ready*"]
reason = "the clear request and its acknowledge are levels that each side holds until the other answers, and req_ready is a level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_error_clear*", "u_regs.output_error_clear*"]
reason = "the clear masks are held from the write until the acknowledge, and the core applies them only on the pulse from the synchronized request"

# Core error bits to the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_errors.port_error*", "u_errors.output_error*"]
reason = "each sticky error bit is read through its own two-flop synchronizer and changes at most once between clears"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is set while every clock is stopped and held for the whole test, and case analysis holds it in both modes"

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "g_chain*.u_top_lockup.u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and inserts the top's own eight chains between scan_in and the first lockup latch; the scan enable comes from a flop ANDed with scan_mode, so functional mode holds scan_mode too; the first lockup latch of each chain takes scan_in in the RTL and the top chain's last flop in the netlist, so its data pin is held, and the scan shift simulation checks that path"

# Lockup latches between chain segments
[[allow]]
what = "latch"
names = ["g_chain*u_latch", "scan_lockup*"]
reason = "a lockup latch, transparent while its launching clock is low, sits at every crossing between the top's chain and a tile, between tiles, and where a top chain passes between its core and register domains in either direction"

# Word addresses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two byte-lane bits of reg_addr are ignored"

# Power
# Feed points are the crossings of each bump's own M8 and M9 straps under its 16 um pad, on the
# 45 um array with VDD and VSS alternating. flow/scripts/top_bumps.tcl writes them as sources.VDD and
# sources.VSS into the layout's power_sources.toml, included above.
[power]
mode = "$power_mode"
workload = "$run"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
