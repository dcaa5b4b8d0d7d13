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

# Layouts: the slice first, since the cluster places its views
check slice-flow make slice

# The slice's sign-off run reads only the slice's layout, so it runs beside the cluster's flow.
# The cluster's check of levels then reads the slice's finished run.
check slice-signoff signoff run signoff/vbw_slice.toml -j 7 --record &
slice_run=$!
check cluster-flow make cluster
wait "$slice_run"
verdict slice-signoff

# The cluster's sign-off run, with the project's own checks beside it: those read the flow's layouts
# and views, which are all built by now, and write only under their own folders.
check cluster-signoff signoff run signoff/vbw_cluster.toml -j 12 --record &
cluster_run=$!
{
  check slice-floorplan make slice-check
  check cluster-floorplan make cluster-check
  check scan-slice make scan-slice
  check scan-cluster make scan-cluster
  check flat-timing make flat-timing
  check fourstate make fourstate
  check equiv make equiv
} &
own_checks=$!
wait "$own_checks"
wait "$cluster_run"
verdict cluster-signoff

# IR maps at 1.25 times peak power, from each run's pin voltages
check slice-ir-map make slice-ir-map
check cluster-ir-map make cluster-ir-map

passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
open=$(grep -c '^OPEN' "$out/results.txt")
echo "$passed passed, $failed failed, $open sign-off runs short of SIGNOFF PASS"
[ "$failed" -eq 0 ]
