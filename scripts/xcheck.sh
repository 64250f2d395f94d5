#!/usr/bin/env bash
# Four-state reset check in Icarus

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${XCHECK_BUILD:-build/checks/xcheck}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${XCHECK_CPUS:-0}

# Take replacements for RTL files as ORIGINAL=COPY
declare -A replace=()
while (( $# > 0 )); do
  case "$1" in
    --replace)
      replace["${2%%=*}"]="${2#*=}"
      shift 2
      ;;
    *)
      echo "usage: $0 [--replace rtl/FILE.sv=COPY.sv]..." >&2
      exit 2
      ;;
  esac
done

# Read the RTL list from design.json
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=()
for file in "${rtl_files[@]}"; do
  if [[ -n "${replace[$file]:-}" ]]; then
    echo "xcheck: $file replaced by ${replace[$file]}"
    sources+=("${replace[$file]}")
    unset "replace[$file]"
  else
    sources+=("$file")
  fi
done
if (( ${#replace[@]} > 0 )); then
  echo "xcheck: not in design.json: ${!replace[*]}"
  echo "XCHECK FAIL"
  exit 1
fi

# The clock gate's cell model is read where the kit keeps it
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -f "$gate_model" ]]; then
  echo "xcheck: missing $gate_model"
  echo "XCHECK FAIL"
  exit 1
fi

# Compile
mkdir -p "$build"
start=$(date +%s)
echo "xcheck: compiling ${#sources[@]} RTL files, the macro models and the clock gate in Icarus"
if ! taskset -c "$cpus" iverilog -g2012 -gno-assertions -o "$build/xcheck.vvp" -s xcheck_tb \
    "$gate_model" tb/models/*.v "${sources[@]}" tests/xcheck_tb.sv > "$build/compile.log" 2>&1; then
  grep -v -E 'sorry: (constant selects|ifnone)' "$build/compile.log" | head -20
  echo "XCHECK FAIL"
  exit 1
fi

# Simulate, and trust only the closing line
echo "xcheck: simulating, log in $build/sim.log"
taskset -c "$cpus" stdbuf -oL vvp -n "$build/xcheck.vvp" 2>&1 | tee "$build/sim.log" | grep --line-buffered -E '^(xcheck|FAULT|XCHECK)' || true
echo "xcheck: took $(( $(date +%s) - start )) s"
last=$(grep -E '^XCHECK (PASS|FAIL)$' "$build/sim.log" | tail -n 1 || true)
if [[ "$last" != "XCHECK PASS" ]]; then
  [[ -n "$last" ]] || echo "XCHECK FAIL"
  exit 1
fi
