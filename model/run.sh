#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$model_dir")
work=${MODEL_WORK:-$root/build/model}
threads=2
limit=300

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found; install the Debian package rumur (and gcc) first" >&2
    exit 1
  fi
done
mkdir -p "$work"
echo "model: $(rumur --version), $threads threads, $limit s a run, work in $work"

failed=0
summary=()

# Run one configuration: name, model file, then NAME=VALUE constant overrides
check() {
  local name=$1 source=$2
  shift 2
  local file=$work/$name.m

  echo "model: $name: generating from $source.m $*"
  cp "$model_dir/$source.m" "$file"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: .*;$" "$file")" != 1 ]; then
      echo "model: $name: no single constant $constant in $source.m" >&2
      failed=1
      summary+=("$name FAIL (constant $constant)")
      return
    fi
    sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$file"
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$work/$name.c" "$file" \
       > "$work/$name.rumur.log" 2>&1; then
    echo "model: $name: rumur failed, see $work/$name.rumur.log" >&2
    failed=1
    summary+=("$name FAIL (rumur)")
    return
  fi
  if ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
       > "$work/$name.gcc.log" 2>&1; then
    echo "model: $name: gcc failed, see $work/$name.gcc.log" >&2
    failed=1
    summary+=("$name FAIL (gcc)")
    return
  fi

  echo "model: $name: checking"
  local start=$SECONDS status=0
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))

  # Read the verifier's verdict
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in .*/\1 states, \2 rules/p' "$work/$name.log")
  if [ "$status" = 124 ]; then
    echo "model: $name: ran past $limit s" >&2
    failed=1
    summary+=("$name FAIL (past $limit s)")
  elif [ "$status" != 0 ] || ! grep -q "No error found" "$work/$name.log" || [ -z "$states" ]; then
    echo "model: $name: failed, trace in $work/$name.log" >&2
    grep -m 3 -E "failed|Assertion|error\(s\) found" "$work/$name.log" >&2 || true
    failed=1
    summary+=("$name FAIL (${elapsed} s)")
  else
    echo "model: $name: no error, $states, ${elapsed} s"
    summary+=("$name pass, $states, ${elapsed} s")
  fi
}

# Messages between cores, slice and memory
check messages_three_cores messages CORE_COUNT=3 LINE_COUNT=1
check messages_two_lines messages CORE_COUNT=2 LINE_COUNT=2

# Tag pipeline, cycle by cycle
check pipeline_eviction pipeline CORE_COUNT=2 LINE_COUNT=3 QUEUE_DEPTH=1
check pipeline_replay pipeline CORE_COUNT=2 LINE_COUNT=2 QUEUE_DEPTH=2
check pipeline_chain pipeline CORE_COUNT=1 LINE_COUNT=3 QUEUE_DEPTH=2 INV_QUEUE_DEPTH=4 ACK_QUEUE_DEPTH=1

echo "model: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ "$failed" != 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
