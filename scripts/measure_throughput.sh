#!/usr/bin/env bash
# Throughput figures of the peak workload

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${MEASURE_BUILD:-build/measure}
cpus=${BENCH_CPUS:-0-3}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$out"

# List the single CPUs of the set, so that each run gets one of its own
cpu_list=()
IFS=, read -ra ranges <<< "$cpus"
for range in "${ranges[@]}"; do
  if [[ "$range" == *-* ]]; then
    for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do
      cpu_list+=("$cpu")
    done
  else
    cpu_list+=("$range")
  fi
done

# Build one testbench for each queue depth
for depth in 6 7 8 9 10; do
  copies="$out/rtl_depth_$depth"
  mkdir -p "$copies"
  sed "s/parameter int REQ_DEPTH = 8,/parameter int REQ_DEPTH = $depth,/" rtl/yasawa_l2.sv > "$copies/yasawa_l2.sv"
  grep -q "parameter int REQ_DEPTH = $depth," "$copies/yasawa_l2.sv" || { echo "REQ_DEPTH not found in rtl/yasawa_l2.sv"; exit 1; }
  echo "building the testbench at REQ_DEPTH $depth"
  BENCH_RTL_COPIES="$copies" BENCH_BUILD="$out/depth_$depth" BENCH_CPUS="$cpus" tb/run_bench.sh no-run > /dev/null
done

# Read one figure of a run, or "fail" when the run failed for any reason but the peak limit
# The default build's run at delay 0 judges the peak against 8.0, so a figure over it still counts.
figure_of() {
  local log=$1 key=$2
  local value
  value=$(grep "^FIGURE $key " "$log" | awk '{print $3}')
  if [[ -z "$value" ]]; then
    echo fail
    return
  fi
  if ! grep -q "^BENCH PASS" "$log" || grep -qE "BENCH FAIL|^ERROR|^%Error" "$log"; then
    if grep -E "^ERROR|^%Error" "$log" | grep -qv "fill interval .* limit 8.0"; then
      echo fail
      return
    fi
  fi
  echo "$value"
}

# Run one row at start delays 0 to 7, one run to a CPU at a time, and print its figures
measure() {
  local depth=$1 name=$2
  shift 2
  local delay slot=0 pids=()
  for delay in 0 1 2 3 4 5 6 7; do
    local log="$out/depth_${depth}_${name}_delay_$delay.log"
    taskset -c "${cpu_list[slot]}" "$out/depth_$depth/obj/Vyasawa_l2_tb" +test=workload "$@" \
      "+workload_start_delay=$delay" "+period_ns=$period" > "$log" 2>&1 &
    pids+=($!)
    slot=$((slot + 1))
    if (( slot == ${#cpu_list[@]} )); then
      wait "${pids[@]}" || true
      pids=()
      slot=0
    fi
  done
  if (( ${#pids[@]} > 0 )); then
    wait "${pids[@]}" || true
  fi

  # Gather the eight figures, their range and the longest miss and store
  local figures=() lowest="" highest="" miss_longest=0 store_longest=0 failed=0 over=""
  for delay in 0 1 2 3 4 5 6 7; do
    local log="$out/depth_${depth}_${name}_delay_$delay.log"
    local figure miss store
    figure=$(figure_of "$log" fill_interval_cycles)
    miss=$(figure_of "$log" workload_miss_cycles_max)
    store=$(figure_of "$log" workload_store_cycles_max)
    figures+=("$figure")
    if [[ "$figure" == fail || "$miss" == fail || "$store" == fail ]]; then
      failed=1
      continue
    fi
    if [[ -z "$lowest" ]] || awk "BEGIN {exit !($figure < $lowest)}"; then
      lowest=$figure
    fi
    if [[ -z "$highest" ]] || awk "BEGIN {exit !($figure > $highest)}"; then
      highest=$figure
    fi
    if awk "BEGIN {exit !($figure > 8.0)}" && grep -q "limit 8.0" "$log"; then
      over=" (delay 0 over the limit of 8.0)"
    fi
    (( miss > miss_longest )) && miss_longest=$miss
    (( store > store_longest )) && store_longest=$store
  done
  printf "%-6s %-24s" "$depth" "$name"
  printf " %6s" "${figures[@]}"
  printf "   %6s %6s   %5s %6s%s\n" "${lowest:--}" "${highest:--}" "$miss_longest" "$store_longest" "$over"
  if (( failed )); then
    echo "       a run of this row failed, see $out/depth_${depth}_${name}_delay_*.log"
    return 1
  fi
}

status=0
printf "%-6s %-24s" depth run
printf " %6s" "+0" "+1" "+2" "+3" "+4" "+5" "+6" "+7"
printf "   %6s %6s   %5s %6s\n" lowest highest miss store
for depth in 6 7 8 9 10; do
  measure "$depth" latency_40 || status=1
done
for latency in 30 36 38 42 44 46 48 50 52 54 60; do
  measure 8 "latency_$latency" "+workload_latency=$latency" || status=1
done
measure 10 latency_54 +workload_latency=54 || status=1
measure 8 store_to_read_line +workload_store_to_read_line || status=1

# Other orders and distances of each fill's hit and store, at the two depths that meet the peak
for depth in 8 10; do
  measure "$depth" hit_first +workload_hit_first || status=1
  measure "$depth" store_19_hit_16 +workload_hit_back=16 +workload_store_back=19 || status=1
  measure "$depth" hit_16_store_19 +workload_hit_first +workload_hit_back=16 +workload_store_back=19 || status=1
  measure "$depth" hit_16_store_19_from_19 +workload_hit_first +workload_hit_back=16 +workload_store_back=19 \
    +workload_begin=19 || status=1
  measure "$depth" store_12_hit_20_from_24 +workload_begin=24 || status=1
done
exit $status
