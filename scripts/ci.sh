#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Run one step, log it and note its result in NAME.status
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    echo passed > "$out/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$out/$name.status"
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

# CI builds no top layout, so the top's runs name no feed points.
no_layout=(-D sources=signoff/hornby_xbr_no_layout.toml)

# The steps run in four lanes side by side, each lane one step after another. No lane reads what another
# writes: the function runs have their own folders, and the simulations, synthesis and the tile's flow
# write their own parts of build/. Run one after another, the steps took 16 to 20 minutes.
lane_function_tile() {
  step function_tile signoff_step "$out/function_tile" signoff/xbr_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_tile_function -j 4
}
lane_function_top() {
  step function_top signoff_step "$out/function_top" signoff/hornby_xbr.toml "${no_layout[@]}" --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function -j 4
}
# Four-state check after reset and the FIFO depth limits
lane_simulation() {
  step xcheck make sim-xcheck
  step depth make sim-depth
}
# Synthesis, the constraints of the top before layout, the tile's flow through placement, the equivalence of
# the placed, stitched tile with the RTL, and the tile's constraints and taps before routing
lane_implementation() {
  step synthesis make synth-tile synth-top
  step early_top signoff_step "$out/early_top" signoff/hornby_xbr.toml "${no_layout[@]}" --early build/synth/hornby_xbr/synth.v --out build/ci/signoff_top_early -j 4
  step place_tile make flow-tile-place
  step floorplan_tile make flow-tile-check
  step floorplan_tile_bad make flow-tile-check-bad
  step equivalence_tile make equivalence-tile-placed
  step early_tile signoff_step "$out/early_tile" signoff/xbr_tile.toml --early build/flow/xbr_tile/results/asap7/xbr_tile/base/3_place.def --out build/ci/signoff_tile_early -j 4
}

lanes=(function_tile function_top simulation implementation)
steps=(function_tile function_top xcheck depth synthesis early_top place_tile floorplan_tile floorplan_tile_bad
  equivalence_tile early_tile)
pids=()
for lane in "${lanes[@]}"; do
  "lane_$lane" > "$out/lane_$lane.out" 2>&1 &
  pids+=($!)
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  cat "$out/lane_${lanes[$index]}.out"
done

# Count every step, and a step without a result as failed
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
