#!/usr/bin/env bash
# Full sign-off of both levels

set -u
cd "$(dirname "$0")/.."

out=build/signoff_logs
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it and count the result
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, log $log"
  fi
  grep -E '^SIGNOFF|PASS$|FAIL|figure' "$log" | tail -n 5 | sed 's/^/  /'
}

# Run several steps side by side, each as "name command...", and count each one as step does
# The sign-off runs of one level read nothing that another run of the same level writes, so they share the
# machine's 15 cores instead of running one after another.
together() {
  local pids=() names=()
  local spec
  for spec in "$@"; do
    eval "set -- $spec"
    local name=$1
    shift
    ( step "$name" "$@" > "$out/$name.step" ) &
    pids+=($!)
    names+=("$name")
  done
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    cat "$out/${names[$index]}.step"
    if grep -q "^signoff: ${names[$index]} passed" "$out/${names[$index]}.step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${names[$index]}")
    fi
  done
}

# Build every level from the RTL to GDS
step synthesis make synth-tile synth-top
step tile_layout make flow-tile-final flow-tile-abstract flow-tile-image
step top_layout make flow-top flow-top-routed-image

# Hold the final top to its floorplan and scan targets, and see the check fail a broken floorplan
step top_floorplan make flow-top-check
step top_floorplan_bad make flow-top-check-bad

# Sign off the tile, then the top on it, each in both power cases
# The sign-off command takes power over whole cycles of the busiest clock only. The tile's shift case, the
# busiest 1.25 ns window of its 5 ns shift cycle, therefore stays open there, and check-shift-ir bounds its
# drop from the whole cycle's run and writes that bound as the tiles' power for the top's shift run, whose
# window holds whole scan_clk cycles.
shift_run='-D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5"'
together \
  "signoff_tile signoff run signoff/xbr_tile.toml -j 6 --out build/signoff/xbr_tile-func" \
  "signoff_tile_shift signoff run signoff/xbr_tile.toml -j 6 -D variant=shift $shift_run -D window=shift_window --out build/signoff/xbr_tile-shift" \
  "signoff_tile_shift_cycle signoff run signoff/xbr_tile.toml -j 3 --only power,ir -D variant=shiftcycle $shift_run -D window=shift_cycle --out build/signoff/xbr_tile-shiftcycle"
step shift_window_ir make check-shift-ir
together \
  "signoff_top signoff run signoff/hornby_xbr.toml -j 7 --out build/signoff/hornby_xbr-func" \
  "signoff_top_shift signoff run signoff/hornby_xbr.toml -j 7 -D variant=shift $shift_run -D window=shift_window -D tile_power=build/checks/xbr_tile_window_power.toml --out build/signoff/hornby_xbr-shift"

# Targets that the sign-off command does not measure, and the four-state run after reset, side by side,
# since each writes its own files
together \
  "scan_shift make scan-sim" \
  "xcheck make sim-xcheck" \
  "skew make check-skew" \
  "flat_timing make check-flat-timing" \
  "utilization make check-utilization" \
  "slvt make check-slvt" \
  "ir_maps make ir-maps"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
