#!/usr/bin/env bash
# Scan shift simulation of the placed netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_build=${BUILD_DIR:-build/yasawa_l2}
out=${SCAN_BUILD:-build/checks/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${SCAN_CPUS:-0-2}
odb=$flow_build/placed.odb
chains=$flow_build/scan_chains.txt
netlist=""

# Take another database, chain record or prepared netlist
while (( $# > 0 )); do
  case "$1" in
    --odb) odb=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *)
      echo "usage: $0 [--odb FILE] [--chains FILE] [--netlist PREPARED.v]" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

for file in "$odb" "$chains"; do
  [[ -f "$file" ]] || fail "missing $file"
done
models=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
[[ -f "${models[0]}" ]] || fail "no cell models in $flow_home/platforms/asap7/verilog/stdcell"
physical=$flow_home/platforms/asap7/verilog/stdcell/empty.v
mkdir -p "$out"
start=$(date +%s)

# Write the netlist and the chain table from the database
taskset -c "$cpus" env SCAN_ODB="$odb" SCAN_CHAINS="$chains" SCAN_OUT="$out" \
  openroad -no_init -threads 3 -exit scripts/scan_shift_sim.tcl > "$out/netlist.log" 2>&1 || {
    tail -n 5 "$out/netlist.log"
    fail "could not write the netlist from $odb"
  }
grep '^scan:' "$out/netlist.log"

# Map the cells onto the kit's models, unless a prepared netlist is given
if [[ -z "$netlist" ]]; then
  netlist=$out/netlist_sim.v
  python3 scripts/scan_shift_sim.py "$out/netlist.v" "$netlist" || fail "could not prepare $out/netlist.v"
else
  echo "scan: simulating the given netlist $netlist"
fi

# Compile in Icarus with the cell and macro models
echo "scan: compiling $netlist"
taskset -c "$cpus" iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb \
  "${models[@]}" "$physical" tb/models/*.v "$netlist" tests/scan_shift_tb.sv > "$out/compile.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$out/compile.log" | head -20
    fail "compilation failed"
  }
echo "scan: compiled in $(( $(date +%s) - start )) s"

# Shift, and trust only the closing line
taskset -c "$cpus" stdbuf -oL vvp -n "$out/scan.vvp" "+chains=$out/chains.hex" 2>&1 | tee "$out/sim.log" | grep --line-buffered -E '^(scan|SCAN)' || true
echo "scan: took $(( $(date +%s) - start )) s"
last=$(grep -E '^SCAN (PASS|FAIL)$' "$out/sim.log" | tail -n 1 || true)
if [[ "$last" != "SCAN PASS" ]]; then
  [[ -n "$last" ]] || { tail -n 5 "$out/sim.log"; echo "SCAN FAIL"; }
  exit 1
fi
