#!/bin/bash
# Milkwort-FECRX CI checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one check with its log, and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# Accept a signoff run only when every check that it ran passed. A check
# covered by the pending list still counts as a failure here, because the
# pending list holds layout items that CI does not run.
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\)" "$log" && ! grep -q "^\(FAIL\|ERROR\|OPEN\) " "$log"
}

# Reference model
step model python3 model/test_model.py

# Testbench, coverage and mutants at both levels
step lane_function signoff_check build/ci/lane_function.verdict signoff/fecrx_lane.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_lane_function
step top_function signoff_check build/ci/top_function.verdict signoff/fecrx.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top_function

# Partition flow through global placement, with signoff's early checks on it
step lane_place make lane-place-global
step lane_early signoff_check build/ci/lane_early.verdict signoff/fecrx_lane.toml --early build/fecrx_lane/place_global.odb -j 6 \
  --out build/ci/signoff_lane_early
step lane_floorplan env FLOORPLAN_LEVEL=lane FLOORPLAN_DB=build/fecrx_lane/place_global.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Four-state simulation: no control output unknown after reset
step xcheck make xcheck

# Top level on its synthesized netlist and its floorplan, with the
# partition's views from its detailed placement
step lane_views make lane-views
step top_build make top-synth top-pdn
step top_early signoff_check build/ci/top_early.verdict signoff/fecrx.toml --early build/fecrx/synth.v -j 4 \
  --out build/ci/signoff_top_early
step top_floorplan env FLOORPLAN_LEVEL=top FLOORPLAN_DB=build/fecrx/2_4_pdn.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
