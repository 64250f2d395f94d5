#!/usr/bin/env bash
# Throughput figures of the peak workload
#
# Builds the testbench at each allowed REQ_DEPTH (copies of the top RTL with the
# default changed) and runs +test=workload at several memory latencies, with
# the stores sent to the lines just read, and with other orders and distances of
# each fill's hit and store. Prints one line a run.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${MEASURE_BUILD:-build/measure}
cpus=${BENCH_CPUS:-0-3}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$out"

# Build one testbench for each queue depth
for depth in 6 7 8 9 10; do
  copies="$out/rtl_depth_$depth"
  mkdir -p "$copies"
  sed "s/parameter int REQ_DEPTH = 8,/parameter int REQ_DEPTH = $depth,/" rtl/yasawa_l2.sv > "$copies/yasawa_l2.sv"
  grep -q "parameter int REQ_DEPTH = $depth," "$copies/yasawa_l2.sv" || { echo "REQ_DEPTH not found in rtl/yasawa_l2.sv"; exit 1; }
  echo "building the testbench at REQ_DEPTH $depth"
  BENCH_RTL_COPIES="$copies" BENCH_BUILD="$out/depth_$depth" BENCH_CPUS="$cpus" tb/run_bench.sh no-run > /dev/null
done

# Run one measurement and print its figures
measure() {
  local depth=$1 name=$2
  shift 2
  local log="$out/depth_${depth}_$name.log"
  taskset -c "$cpus" "$out/depth_$depth/obj/Vyasawa_l2_tb" +test=workload "$@" "+period_ns=$period" > "$log" 2>&1 || true
  local figure
  figure=$(grep '^FIGURE fill_interval_cycles ' "$log" | awk '{print $3}')
  if [[ -z "$figure" ]]; then
    printf "%-8s %-22s no figure (%s)\n" "$depth" "$name" "$log"
    return 1
  fi

  # The run judges the default build's peak only; other failures void the figure
  if ! grep -q "^BENCH PASS" "$log" || grep -qE "BENCH FAIL|^ERROR|^%Error" "$log"; then
    if grep -E "^ERROR|^%Error" "$log" | grep -qv "fill interval .* limit 8.0"; then
      printf "%-8s %-22s FAIL (%s)\n" "$depth" "$name" "$log"
      return 1
    fi
    figure="$figure (over the limit of 8.0)"
  fi
  printf "%-8s %-22s %s\n" "$depth" "$name" "$figure"
}

status=0
printf "%-8s %-22s %s\n" REQ_DEPTH run "cycles a fill"
for depth in 6 7 8 9 10; do
  measure "$depth" latency_40 || status=1
done
for latency in 30 36 38 42 44 46 48 50 52 54 60; do
  measure 8 "latency_$latency" "+workload_latency=$latency" || status=1
done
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
