# One input's hold at the fast corner on the routed tile, and the arrival of the pin that its budget counts from
#
# The tile's flow counts every port budget from one reference register, which the constraints choose once on
# the built tree and which later stages keep. Sign-off chooses it again in each corner's own session. This
# script times one end with given constraints, parasitics and corners, so that the two choices can be set
# side by side on one layout (run T13).

read_db $::env(HOLD_ODB)
define_corners {*}$::env(HOLD_CORNERS)
foreach corner $::env(HOLD_CORNERS) {
  foreach library $::env(HOLD_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

# Sign-off's constraints are written in ns, the flow's in ps
if {$::env(HOLD_SDC_UNITS) eq "ns"} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
set_cmd_units -time ps

# Time the gates as sign-off's timer does
source $::env(TIMER_INPUTS_HOOK)

set end [get_pins $::env(HOLD_END)]
report_checks -path_delay min -corner fast -to $end -format full -digits 2
set path [lindex [find_timing_paths -path_delay min -corner fast -to $end] 0]
set reference [get_full_name [get_pins $::env(HOLD_REFERENCE)]]
# The path above shows the reference pin's arrival as the launch's clock network delay
puts [format "hold_reference: %s, reference %s, hold slack %s ps at %s" $::env(HOLD_CASE) $reference \
  [sta::format_time [$path slack] 2] $::env(HOLD_END)]
