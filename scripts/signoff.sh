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

# Build every level from the RTL to GDS
step synthesis make synth-tile synth-top
step tile_layout make flow-tile-final flow-tile-abstract flow-tile-image
step top_layout make flow-top flow-top-routed-image

# Sign off the tile, then the top on it, each in both power cases
# The sign-off command takes power over whole cycles only, so the shift case of the busiest 1.25 ns window
# stays open there, and check-shift-ir bounds its drop from a run over the whole 5 ns shift cycle.
step signoff_tile signoff run signoff/xbr_tile.toml -j 8 --out build/signoff/xbr_tile-func
step signoff_tile_shift signoff run signoff/xbr_tile.toml -j 8 -D variant=shift -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5" -D window=shift_window --out build/signoff/xbr_tile-shift
step signoff_tile_shift_cycle signoff run signoff/xbr_tile.toml -j 8 --only power,ir -D variant=shiftcycle -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5" -D window=shift_cycle --out build/signoff/xbr_tile-shiftcycle
step signoff_top signoff run signoff/hornby_xbr.toml -j 8 --out build/signoff/hornby_xbr-func
step signoff_top_shift signoff run signoff/hornby_xbr.toml -j 8 -D variant=shift -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5" -D window=shift_window --out build/signoff/hornby_xbr-shift
step signoff_top_shift_cycle signoff run signoff/hornby_xbr.toml -j 8 --only power,ir -D variant=shiftcycle -D power_mode=shift -D run="test=scan,seed=8 +core_period_ns=5" -D window=shift_cycle --out build/signoff/hornby_xbr-shiftcycle

# Targets that the sign-off command does not measure
step scan_shift make scan-sim
step skew make check-skew
step flat_timing make check-flat-timing
step utilization make check-utilization
step slvt make check-slvt
step shift_window_ir make check-shift-ir
step ir_maps make ir-maps

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
