# Hornby-XBR tile

include = "signoff/xbr_tile.limits.toml"
design = "designs/xbr_tile.json"

# Functional and shift IR are variants that differ only in power. The shift case is the busiest stagger
# window: -D variant=shift -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5"
# -D window=shift_window. The command takes power over whole cycles only, so the same run with
# -D variant=shiftcycle -D window=shift_cycle gives the whole 5 ns cycle from which make check-shift-ir
# bounds the window.
name = "xbr_tile-$variant"

[vars]
variant = "func"
power_mode = "func"
run = "test=workload"
window = "workload"

[files]
synth = "build/synth/xbr_tile/synth.v"
def = "build/flow/xbr_tile/results/asap7/xbr_tile/base/6_final.def"
gds = "build/flow/xbr_tile/results/asap7/xbr_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbr_tile_shift.sdc"]

# No crossing or static input is bounded by more than one core period
[timing]
max_delay_ns = 0.853333

# Drive and load of every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Spine inputs after the top's ingress launch and the spine route. The broadcast arrives no earlier than
# 68 ps after the nearest tile's mean clock at FF, and its minimum keeps 33 ps of that as margin.
[[timing.port]]
name = ["req_*", "beat_*"]
modes = ["func"]
input_ns = [0.035, 0.57]

[[timing.port]]
name = ["rst_n", "tile_id", "out_enable", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.57]

# Spine outputs ahead of the route south, the grant OR and the grant register's setup
[[timing.port]]
name = ["gnt_valid", "crd_error", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Outer edge at the top's pin budgets plus the route to the die edge
[[timing.port]]
name = "crd_return"
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# Shift, where the top and the tiles are 1.25 ns apart in phase
[[timing.port]]
name = ["req_*", "beat_*"]
modes = ["shift"]
input_ns = [0.035, 4.32]

[[timing.port]]
name = ["rst_n", "tile_id", "out_enable", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.32]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["gnt_valid", "crd_error"]
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "crd_return"
modes = ["shift"]
input_ns = [0.0, 2.04]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
output_ns = [0.0, 2.04]

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches eight chains after global placement, and the RTL ties scan_out low"

# Power from the top's sustained permutation run, the tile as it stands in the top's bench
[power]
mode = "$power_mode"
workload = "$run"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
