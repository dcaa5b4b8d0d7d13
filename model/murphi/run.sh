#!/bin/sh
# Model check of the miss protocol and the slice pipeline (make model)
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=4
limit=300
status=0

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# Generate, compile and run one model, which must finish clean in time
check() {
  name=$1
  file=$2
  if ! rumur --quiet --threads $threads --deadlock-detection stuck --output "$build/$name.c" "$file"; then
    echo "model: $name does not generate" >&2
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
    echo "model: $name does not compile" >&2
    status=1
    return
  fi
  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  if [ $code -eq 124 ]; then
    echo "model: $name FAIL, time-out after $limit s" >&2
    status=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$build/$name.log" || [ "${states:-0}" -eq 0 ]; then
    echo "model: $name FAIL (exit $code), trace in $build/$name.log" >&2
    grep -A 2 "error trace for" "$build/$name.log" >&2
    status=1
  else
    echo "model: $name pass, ${states:-?} states, $seconds s"
  fi
}

# A broken rule must give its own error, or the property is not checked
expect_error() {
  name=$1
  file=$2
  message=$3
  rumur --quiet --threads $threads --deadlock-detection stuck --output "$build/$name.c" "$file" \
    && cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" \
    && timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  if grep -q "$message" "$build/$name.log"; then
    echo "model: $name fails as it should ($message)"
  else
    echo "model: $name FAIL, expected the error '$message'" >&2
    status=1
  fi
}

# Variants of the current source
mutate() {
  target=$1
  shift
  sed "$@" "$source" > "$target"
  if cmp -s "$target" "$source"; then
    echo "model: variant $target matches its source" >&2
    status=1
  fi
}

source=$here/vbw_miss.m
check miss "$source"
mutate "$build/miss_no_write_wait.m" -e 's/c.phase = MissWait & c.writes = 0/c.phase = MissWait/'
expect_error miss_no_write_wait "$build/miss_no_write_wait.m" "fill overtakes a write-back of its block"

source=$here/vbw_pipeline.m
mutate "$build/pipeline_deep.m" -e 's/^  DEEP : false;/  DEEP : true;/'
check pipeline_collide "$source"
check pipeline_deep "$build/pipeline_deep.m"

mutate "$build/pipeline_no_tracker.m" -e 's/^  return (q2.valid & index_of(q2.block) = i)/  return false \& (q2.valid \& index_of(q2.block) = i)/'
expect_error pipeline_no_tracker "$build/pipeline_no_tracker.m" "outcome taken on an old record"

mutate "$build/pipeline_no_replace.m" -e 's/^      if index_of(buffer\[i\].tag) = index_of(b) then$/      if false then/'
expect_error pipeline_no_replace "$build/pipeline_no_replace.m" "outcome taken on an old record"

mutate "$build/pipeline_single_read.m" -e 's/^    if q2.valid then$/    if q2.valid \& q2.age = 0 then/'
expect_error pipeline_single_read "$build/pipeline_single_read.m" "record taken without a read in the cycle before"

mutate "$build/pipeline_fill_no_entry.m" -e '/^procedure fill/,/^end;/{/write_back(owner\[lowest_used()\]);/d}'
expect_error pipeline_fill_no_entry "$build/pipeline_fill_no_entry.m" "no free entry"

exit $status
