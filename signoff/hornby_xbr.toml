# Hornby-XBR top

include = "signoff/hornby_xbr.limits.toml"
design = "design.json"
patience = 3

# Functional and shift IR are variants that differ only in power. The shift case is the busiest stagger
# window: -D variant=shift -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5"
# -D window=shift_window. The command takes power over whole cycles only, so the same run with
# -D variant=shiftcycle -D window=shift_cycle gives the whole 5 ns cycle from which make check-shift-ir
# bounds the window.
name = "hornby_xbr-$variant"

[vars]
variant = "func"
power_mode = "func"
run = "test=workload"
window = "workload"

# Tile views from the tile flow, and the top's layout
tile_views = "build/flow/xbr_tile/results/asap7/xbr_tile/base"
layout = "build/flow/hornby_xbr/results/asap7/hornby_xbr/base"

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
report = "build/signoff/xbr_tile-$variant/report.json"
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
# 45 um array with VDD and VSS alternating, as flow/scripts/top_bumps.tcl writes them.
[power]
mode = "$power_mode"
workload = "$run"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
sources.VDD = [["M9", 15.080, 20.280], ["M9", 15.080, 15.080], ["M9", 15.080, 9.880], ["M9", 9.880, 20.280], ["M9", 9.880, 15.080], ["M9", 9.880, 9.880], ["M9", 4.680, 20.280], ["M9", 4.680, 15.080], ["M9", 4.680, 9.880], ["M9", 15.080, 113.880], ["M9", 15.080, 108.680], ["M9", 15.080, 103.480], ["M9", 9.880, 113.880], ["M9", 9.880, 108.680], ["M9", 9.880, 103.480], ["M9", 4.680, 113.880], ["M9", 4.680, 108.680], ["M9", 4.680, 103.480], ["M9", 15.080, 202.280], ["M9", 15.080, 197.080], ["M9", 15.080, 191.880], ["M9", 9.880, 202.280], ["M9", 9.880, 197.080], ["M9", 9.880, 191.880], ["M9", 4.680, 202.280], ["M9", 4.680, 197.080], ["M9", 4.680, 191.880], ["M9", 15.080, 290.680], ["M9", 15.080, 285.480], ["M9", 15.080, 280.280], ["M9", 9.880, 290.680], ["M9", 9.880, 285.480], ["M9", 9.880, 280.280], ["M9", 4.680, 290.680], ["M9", 4.680, 285.480], ["M9", 4.680, 280.280], ["M9", 15.080, 384.280], ["M9", 15.080, 379.080], ["M9", 15.080, 373.880], ["M9", 9.880, 384.280], ["M9", 9.880, 379.080], ["M9", 9.880, 373.880], ["M9", 4.680, 384.280], ["M9", 4.680, 379.080], ["M9", 4.680, 373.880], ["M9", 15.080, 472.680], ["M9", 15.080, 467.480], ["M9", 15.080, 462.280], ["M9", 9.880, 472.680], ["M9", 9.880, 467.480], ["M9", 9.880, 462.280], ["M9", 4.680, 472.680], ["M9", 4.680, 467.480], ["M9", 4.680, 462.280], ["M9", 15.080, 561.080], ["M9", 15.080, 555.880], ["M9", 15.080, 550.680], ["M9", 9.880, 561.080], ["M9", 9.880, 555.880], ["M9", 9.880, 550.680], ["M9", 4.680, 561.080], ["M9", 4.680, 555.880], ["M9", 4.680, 550.680], ["M9", 56.680, 67.080], ["M9", 56.680, 61.880], ["M9", 56.680, 56.680], ["M9", 51.480, 67.080], ["M9", 51.480, 61.880], ["M9", 51.480, 56.680], ["M9", 46.280, 67.080], ["M9", 46.280, 61.880], ["M9", 46.280, 56.680], ["M9", 56.680, 155.480], ["M9", 56.680, 150.280], ["M9", 56.680, 145.080], ["M9", 51.480, 155.480], ["M9", 51.480, 150.280], ["M9", 51.480, 145.080], ["M9", 46.280, 155.480], ["M9", 46.280, 150.280], ["M9", 46.280, 145.080], ["M9", 56.680, 249.080], ["M9", 56.680, 243.880], ["M9", 56.680, 238.680], ["M9", 51.480, 249.080], ["M9", 51.480, 243.880], ["M9", 51.480, 238.680], ["M9", 46.280, 249.080], ["M9", 46.280, 243.880], ["M9", 46.280, 238.680], ["M9", 56.680, 337.480], ["M9", 56.680, 332.280], ["M9", 56.680, 327.080], ["M9", 51.480, 337.480], ["M9", 51.480, 332.280], ["M9", 51.480, 327.080], ["M9", 46.280, 337.480], ["M9", 46.280, 332.280], ["M9", 46.280, 327.080], ["M9", 56.680, 425.880], ["M9", 56.680, 420.680], ["M9", 56.680, 415.480], ["M9", 51.480, 425.880], ["M9", 51.480, 420.680], ["M9", 51.480, 415.480], ["M9", 46.280, 425.880], ["M9", 46.280, 420.680], ["M9", 46.280, 415.480], ["M9", 56.680, 519.480], ["M9", 56.680, 514.280], ["M9", 56.680, 509.080], ["M9", 51.480, 519.480], ["M9", 51.480, 514.280], ["M9", 51.480, 509.080], ["M9", 46.280, 519.480], ["M9", 46.280, 514.280], ["M9", 46.280, 509.080], ["M9", 56.680, 607.880], ["M9", 56.680, 602.680], ["M9", 56.680, 597.480], ["M9", 51.480, 607.880], ["M9", 51.480, 602.680], ["M9", 51.480, 597.480], ["M9", 46.280, 607.880], ["M9", 46.280, 602.680], ["M9", 46.280, 597.480], ["M9", 103.480, 20.280], ["M9", 103.480, 15.080], ["M9", 103.480, 9.880], ["M9", 98.280, 20.280], ["M9", 98.280, 15.080], ["M9", 98.280, 9.880], ["M9", 93.080, 20.280], ["M9", 93.080, 15.080], ["M9", 93.080, 9.880], ["M9", 103.480, 113.880], ["M9", 103.480, 108.680], ["M9", 103.480, 103.480], ["M9", 98.280, 113.880], ["M9", 98.280, 108.680], ["M9", 98.280, 103.480], ["M9", 93.080, 113.880], ["M9", 93.080, 108.680], ["M9", 93.080, 103.480], ["M9", 103.480, 202.280], ["M9", 103.480, 197.080], ["M9", 103.480, 191.880], ["M9", 98.280, 202.280], ["M9", 98.280, 197.080], ["M9", 98.280, 191.880], ["M9", 93.080, 202.280], ["M9", 93.080, 197.080], ["M9", 93.080, 191.880], ["M9", 103.480, 290.680], ["M9", 103.480, 285.480], ["M9", 103.480, 280.280], ["M9", 98.280, 290.680], ["M9", 98.280, 285.480], ["M9", 98.280, 280.280], ["M9", 93.080, 290.680], ["M9", 93.080, 285.480], ["M9", 93.080, 280.280], ["M9", 103.480, 384.280], ["M9", 103.480, 379.080], ["M9", 103.480, 373.880], ["M9", 98.280, 384.280], ["M9", 98.280, 379.080], ["M9", 98.280, 373.880], ["M9", 93.080, 384.280], ["M9", 93.080, 379.080], ["M9", 93.080, 373.880], ["M9", 103.480, 472.680], ["M9", 103.480, 467.480], ["M9", 103.480, 462.280], ["M9", 98.280, 472.680], ["M9", 98.280, 467.480], ["M9", 98.280, 462.280], ["M9", 93.080, 472.680], ["M9", 93.080, 467.480], ["M9", 93.080, 462.280], ["M9", 103.480, 561.080], ["M9", 103.480, 555.880], ["M9", 103.480, 550.680], ["M9", 98.280, 561.080], ["M9", 98.280, 555.880], ["M9", 98.280, 550.680], ["M9", 93.080, 561.080], ["M9", 93.080, 555.880], ["M9", 93.080, 550.680], ["M9", 150.280, 67.080], ["M9", 150.280, 61.880], ["M9", 150.280, 56.680], ["M9", 145.080, 67.080], ["M9", 145.080, 61.880], ["M9", 145.080, 56.680], ["M9", 139.880, 67.080], ["M9", 139.880, 61.880], ["M9", 139.880, 56.680], ["M9", 150.280, 155.480], ["M9", 150.280, 150.280], ["M9", 150.280, 145.080], ["M9", 145.080, 155.480], ["M9", 145.080, 150.280], ["M9", 145.080, 145.080], ["M9", 139.880, 155.480], ["M9", 139.880, 150.280], ["M9", 139.880, 145.080], ["M9", 150.280, 249.080], ["M9", 150.280, 243.880], ["M9", 150.280, 238.680], ["M9", 145.080, 249.080], ["M9", 145.080, 243.880], ["M9", 145.080, 238.680], ["M9", 139.880, 249.080], ["M9", 139.880, 243.880], ["M9", 139.880, 238.680], ["M9", 150.280, 337.480], ["M9", 150.280, 332.280], ["M9", 150.280, 327.080], ["M9", 145.080, 337.480], ["M9", 145.080, 332.280], ["M9", 145.080, 327.080], ["M9", 139.880, 337.480], ["M9", 139.880, 332.280], ["M9", 139.880, 327.080], ["M9", 150.280, 425.880], ["M9", 150.280, 420.680], ["M9", 150.280, 415.480], ["M9", 145.080, 425.880], ["M9", 145.080, 420.680], ["M9", 145.080, 415.480], ["M9", 139.880, 425.880], ["M9", 139.880, 420.680], ["M9", 139.880, 415.480], ["M9", 150.280, 519.480], ["M9", 150.280, 514.280], ["M9", 150.280, 509.080], ["M9", 145.080, 519.480], ["M9", 145.080, 514.280], ["M9", 145.080, 509.080], ["M9", 139.880, 519.480], ["M9", 139.880, 514.280], ["M9", 139.880, 509.080], ["M9", 150.280, 607.880], ["M9", 150.280, 602.680], ["M9", 150.280, 597.480], ["M9", 145.080, 607.880], ["M9", 145.080, 602.680], ["M9", 145.080, 597.480], ["M9", 139.880, 607.880], ["M9", 139.880, 602.680], ["M9", 139.880, 597.480], ["M9", 191.880, 20.280], ["M9", 191.880, 15.080], ["M9", 191.880, 9.880], ["M9", 186.680, 20.280], ["M9", 186.680, 15.080], ["M9", 186.680, 9.880], ["M9", 181.480, 20.280], ["M9", 181.480, 15.080], ["M9", 181.480, 9.880], ["M9", 191.880, 113.880], ["M9", 191.880, 108.680], ["M9", 191.880, 103.480], ["M9", 186.680, 113.880], ["M9", 186.680, 108.680], ["M9", 186.680, 103.480], ["M9", 181.480, 113.880], ["M9", 181.480, 108.680], ["M9", 181.480, 103.480], ["M9", 191.880, 202.280], ["M9", 191.880, 197.080], ["M9", 191.880, 191.880], ["M9", 186.680, 202.280], ["M9", 186.680, 197.080], ["M9", 186.680, 191.880], ["M9", 181.480, 202.280], ["M9", 181.480, 197.080], ["M9", 181.480, 191.880], ["M9", 191.880, 290.680], ["M9", 191.880, 285.480], ["M9", 191.880, 280.280], ["M9", 186.680, 290.680], ["M9", 186.680, 285.480], ["M9", 186.680, 280.280], ["M9", 181.480, 290.680], ["M9", 181.480, 285.480], ["M9", 181.480, 280.280], ["M9", 191.880, 384.280], ["M9", 191.880, 379.080], ["M9", 191.880, 373.880], ["M9", 186.680, 384.280], ["M9", 186.680, 379.080], ["M9", 186.680, 373.880], ["M9", 181.480, 384.280], ["M9", 181.480, 379.080], ["M9", 181.480, 373.880], ["M9", 191.880, 472.680], ["M9", 191.880, 467.480], ["M9", 191.880, 462.280], ["M9", 186.680, 472.680], ["M9", 186.680, 467.480], ["M9", 186.680, 462.280], ["M9", 181.480, 472.680], ["M9", 181.480, 467.480], ["M9", 181.480, 462.280], ["M9", 191.880, 561.080], ["M9", 191.880, 555.880], ["M9", 191.880, 550.680], ["M9", 186.680, 561.080], ["M9", 186.680, 555.880], ["M9", 186.680, 550.680], ["M9", 181.480, 561.080], ["M9", 181.480, 555.880], ["M9", 181.480, 550.680]]
sources.VSS = [["M9", 12.480, 69.680], ["M9", 12.480, 64.480], ["M9", 12.480, 59.280], ["M9", 12.480, 54.080], ["M9", 7.280, 69.680], ["M9", 7.280, 64.480], ["M9", 7.280, 59.280], ["M9", 7.280, 54.080], ["M9", 2.080, 69.680], ["M9", 2.080, 64.480], ["M9", 2.080, 59.280], ["M9", 2.080, 54.080], ["M9", 12.480, 158.080], ["M9", 12.480, 152.880], ["M9", 12.480, 147.680], ["M9", 7.280, 158.080], ["M9", 7.280, 152.880], ["M9", 7.280, 147.680], ["M9", 2.080, 158.080], ["M9", 2.080, 152.880], ["M9", 2.080, 147.680], ["M9", 12.480, 246.480], ["M9", 12.480, 241.280], ["M9", 12.480, 236.080], ["M9", 7.280, 246.480], ["M9", 7.280, 241.280], ["M9", 7.280, 236.080], ["M9", 2.080, 246.480], ["M9", 2.080, 241.280], ["M9", 2.080, 236.080], ["M9", 12.480, 334.880], ["M9", 12.480, 329.680], ["M9", 12.480, 324.480], ["M9", 7.280, 334.880], ["M9", 7.280, 329.680], ["M9", 7.280, 324.480], ["M9", 2.080, 334.880], ["M9", 2.080, 329.680], ["M9", 2.080, 324.480], ["M9", 12.480, 428.480], ["M9", 12.480, 423.280], ["M9", 12.480, 418.080], ["M9", 7.280, 428.480], ["M9", 7.280, 423.280], ["M9", 7.280, 418.080], ["M9", 2.080, 428.480], ["M9", 2.080, 423.280], ["M9", 2.080, 418.080], ["M9", 12.480, 516.880], ["M9", 12.480, 511.680], ["M9", 12.480, 506.480], ["M9", 7.280, 516.880], ["M9", 7.280, 511.680], ["M9", 7.280, 506.480], ["M9", 2.080, 516.880], ["M9", 2.080, 511.680], ["M9", 2.080, 506.480], ["M9", 12.480, 605.280], ["M9", 12.480, 600.080], ["M9", 12.480, 594.880], ["M9", 7.280, 605.280], ["M9", 7.280, 600.080], ["M9", 7.280, 594.880], ["M9", 2.080, 605.280], ["M9", 2.080, 600.080], ["M9", 2.080, 594.880], ["M9", 59.280, 22.880], ["M9", 59.280, 17.680], ["M9", 59.280, 12.480], ["M9", 54.080, 22.880], ["M9", 54.080, 17.680], ["M9", 54.080, 12.480], ["M9", 48.880, 22.880], ["M9", 48.880, 17.680], ["M9", 48.880, 12.480], ["M9", 59.280, 111.280], ["M9", 59.280, 106.080], ["M9", 59.280, 100.880], ["M9", 54.080, 111.280], ["M9", 54.080, 106.080], ["M9", 54.080, 100.880], ["M9", 48.880, 111.280], ["M9", 48.880, 106.080], ["M9", 48.880, 100.880], ["M9", 59.280, 204.880], ["M9", 59.280, 199.680], ["M9", 59.280, 194.480], ["M9", 59.280, 189.280], ["M9", 54.080, 204.880], ["M9", 54.080, 199.680], ["M9", 54.080, 194.480], ["M9", 54.080, 189.280], ["M9", 48.880, 204.880], ["M9", 48.880, 199.680], ["M9", 48.880, 194.480], ["M9", 48.880, 189.280], ["M9", 59.280, 293.280], ["M9", 59.280, 288.080], ["M9", 59.280, 282.880], ["M9", 54.080, 293.280], ["M9", 54.080, 288.080], ["M9", 54.080, 282.880], ["M9", 48.880, 293.280], ["M9", 48.880, 288.080], ["M9", 48.880, 282.880], ["M9", 59.280, 381.680], ["M9", 59.280, 376.480], ["M9", 59.280, 371.280], ["M9", 54.080, 381.680], ["M9", 54.080, 376.480], ["M9", 54.080, 371.280], ["M9", 48.880, 381.680], ["M9", 48.880, 376.480], ["M9", 48.880, 371.280], ["M9", 59.280, 470.080], ["M9", 59.280, 464.880], ["M9", 59.280, 459.680], ["M9", 54.080, 470.080], ["M9", 54.080, 464.880], ["M9", 54.080, 459.680], ["M9", 48.880, 470.080], ["M9", 48.880, 464.880], ["M9", 48.880, 459.680], ["M9", 59.280, 563.680], ["M9", 59.280, 558.480], ["M9", 59.280, 553.280], ["M9", 54.080, 563.680], ["M9", 54.080, 558.480], ["M9", 54.080, 553.280], ["M9", 48.880, 563.680], ["M9", 48.880, 558.480], ["M9", 48.880, 553.280], ["M9", 106.080, 69.680], ["M9", 106.080, 64.480], ["M9", 106.080, 59.280], ["M9", 106.080, 54.080], ["M9", 100.880, 69.680], ["M9", 100.880, 64.480], ["M9", 100.880, 59.280], ["M9", 100.880, 54.080], ["M9", 95.680, 69.680], ["M9", 95.680, 64.480], ["M9", 95.680, 59.280], ["M9", 95.680, 54.080], ["M9", 90.480, 69.680], ["M9", 90.480, 64.480], ["M9", 90.480, 59.280], ["M9", 90.480, 54.080], ["M9", 106.080, 158.080], ["M9", 106.080, 152.880], ["M9", 106.080, 147.680], ["M9", 100.880, 158.080], ["M9", 100.880, 152.880], ["M9", 100.880, 147.680], ["M9", 95.680, 158.080], ["M9", 95.680, 152.880], ["M9", 95.680, 147.680], ["M9", 90.480, 158.080], ["M9", 90.480, 152.880], ["M9", 90.480, 147.680], ["M9", 106.080, 246.480], ["M9", 106.080, 241.280], ["M9", 106.080, 236.080], ["M9", 100.880, 246.480], ["M9", 100.880, 241.280], ["M9", 100.880, 236.080], ["M9", 95.680, 246.480], ["M9", 95.680, 241.280], ["M9", 95.680, 236.080], ["M9", 90.480, 246.480], ["M9", 90.480, 241.280], ["M9", 90.480, 236.080], ["M9", 106.080, 334.880], ["M9", 106.080, 329.680], ["M9", 106.080, 324.480], ["M9", 100.880, 334.880], ["M9", 100.880, 329.680], ["M9", 100.880, 324.480], ["M9", 95.680, 334.880], ["M9", 95.680, 329.680], ["M9", 95.680, 324.480], ["M9", 90.480, 334.880], ["M9", 90.480, 329.680], ["M9", 90.480, 324.480], ["M9", 106.080, 428.480], ["M9", 106.080, 423.280], ["M9", 106.080, 418.080], ["M9", 100.880, 428.480], ["M9", 100.880, 423.280], ["M9", 100.880, 418.080], ["M9", 95.680, 428.480], ["M9", 95.680, 423.280], ["M9", 95.680, 418.080], ["M9", 90.480, 428.480], ["M9", 90.480, 423.280], ["M9", 90.480, 418.080], ["M9", 106.080, 516.880], ["M9", 106.080, 511.680], ["M9", 106.080, 506.480], ["M9", 100.880, 516.880], ["M9", 100.880, 511.680], ["M9", 100.880, 506.480], ["M9", 95.680, 516.880], ["M9", 95.680, 511.680], ["M9", 95.680, 506.480], ["M9", 90.480, 516.880], ["M9", 90.480, 511.680], ["M9", 90.480, 506.480], ["M9", 106.080, 605.280], ["M9", 106.080, 600.080], ["M9", 106.080, 594.880], ["M9", 100.880, 605.280], ["M9", 100.880, 600.080], ["M9", 100.880, 594.880], ["M9", 95.680, 605.280], ["M9", 95.680, 600.080], ["M9", 95.680, 594.880], ["M9", 90.480, 605.280], ["M9", 90.480, 600.080], ["M9", 90.480, 594.880], ["M9", 147.680, 22.880], ["M9", 147.680, 17.680], ["M9", 147.680, 12.480], ["M9", 142.480, 22.880], ["M9", 142.480, 17.680], ["M9", 142.480, 12.480], ["M9", 137.280, 22.880], ["M9", 137.280, 17.680], ["M9", 137.280, 12.480], ["M9", 147.680, 111.280], ["M9", 147.680, 106.080], ["M9", 147.680, 100.880], ["M9", 142.480, 111.280], ["M9", 142.480, 106.080], ["M9", 142.480, 100.880], ["M9", 137.280, 111.280], ["M9", 137.280, 106.080], ["M9", 137.280, 100.880], ["M9", 147.680, 204.880], ["M9", 147.680, 199.680], ["M9", 147.680, 194.480], ["M9", 147.680, 189.280], ["M9", 142.480, 204.880], ["M9", 142.480, 199.680], ["M9", 142.480, 194.480], ["M9", 142.480, 189.280], ["M9", 137.280, 204.880], ["M9", 137.280, 199.680], ["M9", 137.280, 194.480], ["M9", 137.280, 189.280], ["M9", 147.680, 293.280], ["M9", 147.680, 288.080], ["M9", 147.680, 282.880], ["M9", 142.480, 293.280], ["M9", 142.480, 288.080], ["M9", 142.480, 282.880], ["M9", 137.280, 293.280], ["M9", 137.280, 288.080], ["M9", 137.280, 282.880], ["M9", 147.680, 381.680], ["M9", 147.680, 376.480], ["M9", 147.680, 371.280], ["M9", 142.480, 381.680], ["M9", 142.480, 376.480], ["M9", 142.480, 371.280], ["M9", 137.280, 381.680], ["M9", 137.280, 376.480], ["M9", 137.280, 371.280], ["M9", 147.680, 470.080], ["M9", 147.680, 464.880], ["M9", 147.680, 459.680], ["M9", 142.480, 470.080], ["M9", 142.480, 464.880], ["M9", 142.480, 459.680], ["M9", 137.280, 470.080], ["M9", 137.280, 464.880], ["M9", 137.280, 459.680], ["M9", 147.680, 563.680], ["M9", 147.680, 558.480], ["M9", 147.680, 553.280], ["M9", 142.480, 563.680], ["M9", 142.480, 558.480], ["M9", 142.480, 553.280], ["M9", 137.280, 563.680], ["M9", 137.280, 558.480], ["M9", 137.280, 553.280], ["M9", 194.480, 69.680], ["M9", 194.480, 64.480], ["M9", 194.480, 59.280], ["M9", 194.480, 54.080], ["M9", 189.280, 69.680], ["M9", 189.280, 64.480], ["M9", 189.280, 59.280], ["M9", 189.280, 54.080], ["M9", 184.080, 69.680], ["M9", 184.080, 64.480], ["M9", 184.080, 59.280], ["M9", 184.080, 54.080], ["M9", 194.480, 158.080], ["M9", 194.480, 152.880], ["M9", 194.480, 147.680], ["M9", 189.280, 158.080], ["M9", 189.280, 152.880], ["M9", 189.280, 147.680], ["M9", 184.080, 158.080], ["M9", 184.080, 152.880], ["M9", 184.080, 147.680], ["M9", 194.480, 246.480], ["M9", 194.480, 241.280], ["M9", 194.480, 236.080], ["M9", 189.280, 246.480], ["M9", 189.280, 241.280], ["M9", 189.280, 236.080], ["M9", 184.080, 246.480], ["M9", 184.080, 241.280], ["M9", 184.080, 236.080], ["M9", 194.480, 334.880], ["M9", 194.480, 329.680], ["M9", 194.480, 324.480], ["M9", 189.280, 334.880], ["M9", 189.280, 329.680], ["M9", 189.280, 324.480], ["M9", 184.080, 334.880], ["M9", 184.080, 329.680], ["M9", 184.080, 324.480], ["M9", 194.480, 428.480], ["M9", 194.480, 423.280], ["M9", 194.480, 418.080], ["M9", 189.280, 428.480], ["M9", 189.280, 423.280], ["M9", 189.280, 418.080], ["M9", 184.080, 428.480], ["M9", 184.080, 423.280], ["M9", 184.080, 418.080], ["M9", 194.480, 516.880], ["M9", 194.480, 511.680], ["M9", 194.480, 506.480], ["M9", 189.280, 516.880], ["M9", 189.280, 511.680], ["M9", 189.280, 506.480], ["M9", 184.080, 516.880], ["M9", 184.080, 511.680], ["M9", 184.080, 506.480], ["M9", 194.480, 605.280], ["M9", 194.480, 600.080], ["M9", 194.480, 594.880], ["M9", 189.280, 605.280], ["M9", 189.280, 600.080], ["M9", 189.280, 594.880], ["M9", 184.080, 605.280], ["M9", 184.080, 600.080], ["M9", 184.080, 594.880]]
