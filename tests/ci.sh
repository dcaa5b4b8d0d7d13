#!/usr/bin/env bash
# The project's test command: function checks beside the full-size flow, then the checks on its results
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One check
# Runs a command with its output in its own log, and records the result by name.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$out/results.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$out/results.txt"
    tail -n 40 "$out/$name.log" | sed "s/^/  $name: /"
  fi
}

# Function checks
# Bench, coverage, mutants and the lock at each level, and the slice bench at 8 lanes. They need only the
# sources, so they run while the flow builds.
function_checks() {
  check slice-function signoff run signoff/vbw_slice.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/signoff/vbw_slice"
  check cluster-function signoff run signoff/vbw_cluster.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/signoff/vbw_cluster"
  check slice-lanes8 tests/run_slice_lanes8.sh
  check fourstate make fourstate
  check fourstate-test make fourstate-test
}

# Flow checks
# Both levels at full size through detailed routing, the early sign-off on each placed design, the
# floorplan and scan targets, the scan shift through every chain, the flat timing script's bad-input
# run, and the equivalence proof of the last netlist.
flow_checks() {
  check slice-flow make slice
  check slice-gate make slice-gate
  check cluster-flow make cluster
  check cluster-gate make cluster-gate
  check flow-gate-test make flow-gate-test
  check slice-early make slice-early
  check cluster-early make cluster-early
  check slice-floorplan make slice-check
  check cluster-floorplan make cluster-check
  check floorplan-check-test make cluster-check-test
  check slvt-check-test make slvt-check-test
  check scan-slice make scan-slice
  check scan-cluster make scan-cluster
  check scan-test make scan-test
  check flat-timing-test make flat-timing-test
  check equiv make equiv
  check equiv-test make equiv-test
}

function_checks > "$out/function.txt" 2>&1 &
function_pid=$!
flow_checks > "$out/flow.txt" 2>&1 &
flow_pid=$!
wait "$function_pid" "$flow_pid"

cat "$out/function.txt" "$out/flow.txt"
passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
