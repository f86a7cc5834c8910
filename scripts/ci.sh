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

# Accept a signoff verdict that leaves nothing failed outside the pending list
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log"
}

# Reference model
step model python3 model/test_model.py

# Testbench, coverage and mutants at both levels
step lane_function signoff_check build/ci/lane_function.verdict signoff/fecrx_lane.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_lane_function
step top_function signoff_check build/ci/top_function.verdict signoff/fecrx.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top_function

# Partition flow through global placement, with signoff's early checks on it
step lane_place make ci-lane
step lane_floorplan env FLOORPLAN_LEVEL=lane FLOORPLAN_DB=build/fecrx_lane/place_global.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Four-state simulation: no control output unknown after reset
step xcheck make xcheck

# Top level on its synthesized netlist and its floorplan, with the
# partition's views from its detailed placement
step lane_views make lane-views
step top_early make ci-top
step top_floorplan env FLOORPLAN_LEVEL=top FLOORPLAN_DB=build/fecrx/2_4_pdn.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
