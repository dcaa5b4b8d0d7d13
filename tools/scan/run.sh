#!/usr/bin/env bash
# Scan shift run in poppy: run.sh BENCH FOLDER TIME_LIMIT_S SOURCES..
set -uo pipefail

bench=$1
work=$2
limit=$3
shift 3
mkdir -p "$work"

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "scan simulation $bench: missing $file" >&2
    exit 1
  fi
  realpath "$file"
done > "$work/sources.f"

# No timing: the bench copies of the flop models carry their own clock-to-output delay.
start=$EPOCHREALTIME
timeout --kill-after=10 "$limit" \
  poppy sim -f "$work/sources.f" --top "$bench" --seed 1 --threads "${SCAN_THREADS:-4}" \
    --build-threads "${SCAN_THREADS:-4}" -nospecify > "$work/simulation.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "scan simulation $bench: stopped at the time limit of $limit s"
fi
echo "scan simulation $bench: exit $status in $seconds s"
exit "$status"
