#!/usr/bin/env bash
# Build the testbench and run every bench run

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/tb/bench}
filter=${1:-}

# Pin the build and the runs to four cores
cpus=${BENCH_CPUS:-0-3}
mkdir -p "$build/logs"

# Read the sources, runs and clock period from design.json
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
key = sys.argv[1]
if key == "files":
    print("\n".join(design["files"]))
elif key == "bench":
    print("\n".join(bench["files"]))
elif key == "inc":
    print("\n".join((design.get("inc") or []) + (bench.get("inc") or [])))
elif key == "runs":
    print("\n".join(bench["plusargs"]))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

mapfile -t rtl_files < <(read_design files)
mapfile -t bench_files < <(read_design bench)
mapfile -t include_dirs < <(read_design inc)
mapfile -t runs < <(read_design runs)
period=$(read_design period)

# Stand RTL copies in for their namesakes, for measurements at other parameters
if [[ -n "${BENCH_RTL_COPIES:-}" ]]; then
  for index in "${!rtl_files[@]}"; do
    copy="$BENCH_RTL_COPIES/$(basename "${rtl_files[$index]}")"
    if [[ -f "$copy" ]]; then
      rtl_files[index]=$copy
    fi
  done
fi

# The kit's clock-gate cell, read in place when the RTL uses it
kit_cells=()
if grep -q "ICGx1_ASAP7_75t_R" "${rtl_files[@]}"; then
  kit_cells+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

include_flags=()
for dir in "${include_dirs[@]}"; do
  include_flags+=("-I$dir")
done

echo "Building the testbench in $build"
taskset -c "$cpus" verilator --binary --timing -j 4 --build-jobs 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module yasawa_l2_tb -Mdir "$build/obj" "${include_flags[@]}" \
  "${kit_cells[@]}" tb/models/*.v "${rtl_files[@]}" "${bench_files[@]}" \
  > "$build/logs/build.log" 2>&1 || {
    grep -E "^%Error" "$build/logs/build.log" | head -20
    echo "build failed, see $build/logs/build.log"
    exit 1
  }

# Run four at a time, one core each
passed=0
failed=0
pids=()
names=()
start=$(date +%s)
slot=0
for plusargs in "${runs[@]}"; do
  if [[ -n "$filter" && "$plusargs" != *"$filter"* ]]; then
    continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  # shellcheck disable=SC2086
  (taskset -c "$cpus" "$build/obj/Vyasawa_l2_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || true) &
  pids+=($!)
  names+=("$name")
  slot=$((slot + 1))
  if (( slot % 4 == 0 )); then
    wait "${pids[@]}"
    pids=()
  fi
done
if (( ${#pids[@]} > 0 )); then
  wait "${pids[@]}"
fi

for name in "${names[@]}"; do
  log="$build/logs/$name.log"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -qE "BENCH FAIL|^%Error|^ERROR" "$log"; then
    passed=$((passed + 1))
    result="PASS"
  else
    failed=$((failed + 1))
    result="FAIL"
  fi
  figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf "%-22s %s %s\n" "$name" "$result" "$figures"
  if [[ "$result" == "FAIL" ]]; then
    grep -E "^ERROR|BENCH FAIL|^%Error" "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "simulation took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
