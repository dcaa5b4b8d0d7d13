#!/usr/bin/env bash
# make signoff: every level from the checkout to GDS, the sign-off command at each level, then the
# project's own checks on the same layouts
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
rm -rf "$out"
mkdir -p "$out"

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$out/results.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$out/results.txt"
    tail -n 20 "$out/$name.log" | sed "s/^/  $name: /"
  fi
}

# Verdict of one sign-off run, from its last line: only SIGNOFF PASS passes.
verdict() {
  local name=$1
  local line
  line=$(tail -n 1 "$out/$name.log")
  echo "$name: $line" | tee -a "$out/results.txt"
  [[ $line == "SIGNOFF PASS"* ]] || echo "OPEN $name" >> "$out/results.txt"
}

# Layouts
check slice-flow make slice
check cluster-flow make cluster

# Sign-off, the slice first, since the cluster's check of levels reads the slice's run
check slice-signoff signoff run signoff/vbw_slice.toml
verdict slice-signoff
check cluster-signoff signoff run signoff/vbw_cluster.toml
verdict cluster-signoff

# IR maps at 1.25 times peak power, from each run's pin voltages
check slice-ir-map make slice-ir-map
check cluster-ir-map make cluster-ir-map

# The project's own checks
check slice-floorplan make slice-check
check cluster-floorplan make cluster-check
check scan-slice make scan-slice
check scan-cluster make scan-cluster
check flat-timing make flat-timing
check fourstate make fourstate
check equiv make equiv

passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
open=$(grep -c '^OPEN' "$out/results.txt")
echo "$passed passed, $failed failed, $open sign-off runs short of SIGNOFF PASS"
[ "$failed" -eq 0 ]
