#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

out=build/ci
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
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, log $log"
    tail -n 25 "$log" | sed 's/^/  /'
  fi
}

# Require a sign-off verdict that is not FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log.run"
}

# Function checks of both levels
step function_tile signoff_step "$out/function_tile" signoff/xbr_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_tile_function -j 4
# CI builds no top layout, so the top's runs name no feed points.
no_layout=(-D sources=signoff/hornby_xbr_no_layout.toml)
step function_top signoff_step "$out/function_top" signoff/hornby_xbr.toml "${no_layout[@]}" --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function -j 4

# Four-state check after reset and the FIFO depth limits
step xcheck make sim-xcheck
step depth make sim-depth

# Synthesis and the tile's flow through placement
step synthesis make synth-tile synth-top
step place_tile make flow-tile-place
step floorplan_tile make flow-tile-check
step floorplan_tile_bad make flow-tile-check-bad

# Equivalence of the placed, stitched tile with the RTL
step equivalence_tile make equivalence-tile-placed

# Constraints and taps before routing
step early_tile signoff_step "$out/early_tile" signoff/xbr_tile.toml --early build/flow/xbr_tile/results/asap7/xbr_tile/base/3_place.def --out build/ci/signoff_tile_early -j 4
step early_top signoff_step "$out/early_top" signoff/hornby_xbr.toml "${no_layout[@]}" --early build/synth/hornby_xbr/synth.v --out build/ci/signoff_top_early -j 4

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
