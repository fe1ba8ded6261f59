#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step $name FAILED in $((SECONDS - start)) s"
  fi
}

step model make model-check
step bench make bench-mutants
step reset-x make reset-x
step reset-x-bad make reset-x-bad
step synth make synth
step reset-x-synth make reset-x-synth
step cells make cells
step cells-bad bash -c '! python3 scripts/count_cells.py --freeze tests/cases/banned_cells.v'
step equiv make equiv
step route make route
step equiv-layout make equiv-layout
step flow-checks make check-flow
step flow-checks-bad make check-flow-bad
step floorplan make check-floorplan
step scan-sim make scan-sim
step scan-sim-bad make scan-sim-bad
step reset-x-placed make reset-x-placed
step floorplan-bad make check-floorplan-bad
step unit-rows-bad make unit-rows-bad
step power-breakdown-bad make power-breakdown-bad
step clock-report make clock-report
step clock-report-bad make clock-report-bad
step clock-split-bad make clock-split-bad
step handoff make handoff
step handoff-bad make handoff-bad
step eco make eco
step eco-equiv-layout make eco-equiv-layout
step eco-cells make eco-cells
step eco-cells-bad make eco-cells-bad
step eco-handoff make eco-handoff
step early make early
step fast-place make fast-place
step fast-floorplan make fast-floorplan
step fast-early make fast-early
step fast-equiv make fast-equiv
step gating-sdc-bad make gating-sdc-bad
step enable-sets-bad make enable-sets-bad
step fast-clock-gates make fast-clock-gates CLOCK_GATE_NETLIST=build/fast/4_place.v
step clock-gates-bad make clock-gates-bad
step fast-scan-sim make fast-scan-sim
step fast-scan-sim-bad make fast-scan-sim-bad
step fast-scan-capture-bad make fast-scan-capture-bad
step release-defs-bad make release-defs-bad
step utilization-bad make utilization-bad

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
