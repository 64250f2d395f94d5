#!/usr/bin/env bash
# Memory BIST on the final netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/yasawa_l2/final.v
out=${BIST_BUILD:-build/checks/bist_final}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${BIST_JOBS:-2}
fault="g_data_ram[5].u_ram.u_macro:1234:17"
seed=1
build=1
simulate=1

usage() {
  echo "usage: $0 [--netlist FINAL.v] [--out DIR] [--fault INSTANCE:ROW:BIT] [--seed N] [--reuse-build] [--check-only]" >&2
  exit 2
}

while (( $# > 0 )); do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --reuse-build) build=0; shift ;;
    --check-only) build=0; simulate=0; shift ;;
    *) usage ;;
  esac
done

fail() {
  echo "bist: $1"
  echo "BIST FINAL FAIL"
  exit 1
}

[[ "$fault" =~ ^([^:]+):([0-9]+):([0-9]+)$ ]] || fail "--fault takes INSTANCE:ROW:BIT, not $fault"
fault_macro=${BASH_REMATCH[1]}
fault_row=${BASH_REMATCH[2]}
fault_bit=${BASH_REMATCH[3]}
[[ -f "$netlist" ]] || fail "missing netlist $netlist"
mkdir -p "$out"
start=$(date +%s)

# Read the sources and the clock period from design.json
read_design() {
  python3 - "$1" <<'EOF'
import json, re, sys
design = json.load(open("design.json"))
key = sys.argv[1]
if key == "packages":
    print("\n".join(f for f in design["files"] if re.search(r"^package\s", open(f).read(), re.M)))
elif key == "bench":
    print("\n".join(design["bench"]["files"]))
elif key == "macros":
    print("\n".join(design["macros"]))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

mapfile -t packages < <(read_design packages)
mapfile -t bench_files < <(read_design bench)
mapfile -t macro_names < <(read_design macros)
period=$(read_design period)
(( ${#packages[@]} > 0 )) || fail "no package file in design.json"

if (( build )); then
  # Cells come from the kit's Liberty, except the clock gate, whose function is a state table
  lib_dir=$flow_home/platforms/asap7/lib/NLDM
  cell_libs=()
  for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
      found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
      [[ -f "${found[0]}" ]] || fail "no $group $vt Liberty in $lib_dir"
      cell_libs+=("${found[0]}")
    done
  done
  gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [[ -f "$gate_model" ]] || fail "missing $gate_model"
  for macro in "${macro_names[@]}"; do
    [[ -f "$lib_dir/$macro.lib" ]] || fail "missing $lib_dir/$macro.lib"
    [[ -f "tb/models/$macro.v" ]] || fail "missing tb/models/$macro.v"
  done

  # Flatten the netlist onto the cell functions, keeping the macros and clock gates as instances
  echo "bist: flattening $netlist onto ${#cell_libs[@]} Liberty files"
  {
    for lib in "${cell_libs[@]}"; do echo "read_liberty -lib $lib"; done
    for lib in "${cell_libs[@]}"; do echo "read_liberty -overwrite -ignore_miss_func $lib"; done
    for macro in "${macro_names[@]}"; do echo "read_liberty -lib $lib_dir/$macro.lib"; done
    echo "read_verilog $netlist"
    echo "hierarchy -check -top yasawa_l2"
    echo "flatten -noscopeinfo"
    echo "hierarchy -top yasawa_l2"
    echo "stat"
    echo "write_verilog -noattr $out/flat.v"
  } > "$out/flatten.ys"
  yosys -q -l "$out/flatten.log" "$out/flatten.ys" > /dev/null 2>&1 || {
    grep -E "ERROR" "$out/flatten.log" | head -5
    fail "could not flatten $netlist"
  }

  # Leave no cell without a function but the clock gates and the macros
  python3 - "$out/flatten.log" "${macro_names[@]}" <<'EOF' || fail "cells without a model after flattening"
import re, sys
log = open(sys.argv[1]).read()
table = log[log.rindex("=== yasawa_l2 ==="):]
cells = re.findall(r"^\s+(\d+)\s+(\$?\w*_[\w$]*)\s*$", table, re.M)
for count, name in cells:
    if not name.startswith("$_") and name not in sys.argv[2:] and name != "ICGx1_ASAP7_75t_R":
        sys.exit(f"bist: {count} {name} cells have no function in the Liberty")
print("bist: flat netlist cells: " + ", ".join(f"{count} {name}" for count, name in cells))
EOF

  # Copy the macro models and give each a stuck-at-0 cell that a plusarg plants
  mkdir -p "$out/models"
  for macro in "${macro_names[@]}"; do
    python3 - "tb/models/$macro.v" "$out/models/$macro.v" <<'EOF' || fail "cannot place the fault in tb/models/$macro.v"
import sys
text = open(sys.argv[1]).read()
read = "rd_out <= mem[addr_in];"
clocked = "  always @(posedge clk) begin\n"
if text.count(read) != 1 or text.count(clocked) != 1:
    sys.exit(f"bist: {sys.argv[1]} has no single read and clocked block")
hook = """  // Plant a stuck-at-0 cell where the plusargs name this instance
  reg [BITS-1:0] fault_bits = {BITS{1'b0}};
  reg [ADDR_WIDTH-1:0] fault_row = {ADDR_WIDTH{1'b0}};
  initial begin : plant
    string here;
    string name;
    string pattern;
    int row;
    int index;
    bit named;
    here = {$sformatf("%m"), "."};
    named = 1'b0;
    if ($value$plusargs("bist_fault_macro=%s", name)) begin
      pattern = {".", name, "."};
      for (int start = 0; start + pattern.len() <= here.len(); start++)
        if (here.substr(start, start + pattern.len() - 1) == pattern)
          named = 1'b1;
    end
    if (named) begin
      if (!$value$plusargs("bist_fault_row=%d", row) || !$value$plusargs("bist_fault_bit=%d", index)
          || row < 0 || row >= WORD_DEPTH || index < 0 || index >= BITS)
        $fatal(1, "BIST fault in %s needs a row below %0d and a bit below %0d", name, WORD_DEPTH, BITS);
      fault_row = row[ADDR_WIDTH-1:0];
      fault_bits[index] = 1'b1;
      $display("BIST fault %s row %0d bit %0d stuck at 0", name, row, index);
    end
  end

"""
text = text.replace(clocked, hook + clocked)
text = text.replace(read, "rd_out <= mem[addr_in] & ~(addr_in == fault_row ? fault_bits : {BITS{1'b0}});")
open(sys.argv[2], "w").write("// Run-time copy with a fault hook, written by scripts/bist_final.sh\n" + text)
EOF
  done

  # Build the testbench around the flat netlist
  # The C++ is compiled without optimization, which halves the build of this large netlist,
  # while both runs together still take about a minute.
  echo "bist: building the testbench in $out/obj with $jobs jobs"
  verilator --binary --timing -j "$jobs" --build-jobs "$jobs" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --top-module yasawa_l2_tb -Mdir "$out/obj" \
    "$gate_model" "$out/flat.v" "$out"/models/*.v tests/bist_final_monitor.sv \
    "${packages[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 || {
      grep -E "^%Error" "$out/build.log" | head -10
      fail "build failed, see $out/build.log"
    }
  echo "bist: built in $(( $(date +%s) - start )) s"
fi

if (( simulate )); then
  [[ -x "$out/obj/Vyasawa_l2_tb" ]] || fail "no testbench built in $out/obj"

  # Run the bist test clean and with the planted fault, side by side
  echo "bist: running +test=bist from random start $seed, clean and with $fault_macro row $fault_row bit $fault_bit stuck at 0"
  common=(+test=bist "+verilator+rand+reset+2" "+verilator+seed+$seed" "+period_ns=$period")
  ("$out/obj/Vyasawa_l2_tb" "${common[@]}" > "$out/clean.log" 2>&1 || true) &
  clean_pid=$!
  ("$out/obj/Vyasawa_l2_tb" "${common[@]}" "+bist_fault_macro=$fault_macro" "+bist_fault_row=$fault_row" \
    "+bist_fault_bit=$fault_bit" > "$out/fault.log" 2>&1 || true) &
  fault_pid=$!
  wait "$clean_pid" "$fault_pid"
  echo "bist: simulated in $(( $(date +%s) - start )) s"
fi

# Check both logs against the macros of the netlist
grep -oE "^\s*($(IFS='|'; echo "${macro_names[*]}"))\s+\S+" "$netlist" | awk '{print $1, $2}' | tr -d '\\' > "$out/macros.txt" || true
python3 - "$out/macros.txt" "$out/clean.log" "$out/fault.log" "$fault_macro" "$fault_row" "$fault_bit" <<'EOF'
import re, sys

macro_file, clean_log, fault_log, fault_macro, fault_row, fault_bit = sys.argv[1:7]
problems = []

# Number the macros as BIST_RESULT does: data lanes, tag ways, then the sharer
kinds = {"fakeram7_2048x39": ("data", 8, 0), "fakeram7_256x34": ("tag", 4, 8), "fakeram_256x64": ("sharer", 1, 12)}
instances = {}
for line in open(macro_file).read().splitlines():
    module, name = line.split()
    kind, count, base = kinds[module]
    index = re.search(r"\[(\d+)\]", name)
    instances[name] = (kind, base + (int(index.group(1)) if index else 0), module)
for module, (kind, count, base) in kinds.items():
    found = sorted(bit for name, (k, bit, m) in instances.items() if m == module)
    if found != list(range(base, base + count)):
        problems.append(f"netlist has {kind} macros at BIST_RESULT bits {found}, expected {base} to {base + count - 1}")

patterns = {
    "macro": re.compile(r"^BIST macro \S*?\.dut\.(\S+)\.u_bist_monitor depth (\d+) width (\d+) walks (\d+) "
                        r"cycles (\d+) reads (\d+) mismatches (\d+)$"),
    "start": re.compile(r"^BIST start (\d+) at (\d+) ps$"),
    "result": re.compile(r"^BIST result (\d+) failing ([01]{13}) at (\d+) ps$"),
    "fault": re.compile(r"^BIST fault (\S+) row (\d+) bit (\d+) stuck at 0$"),
    "pass": re.compile(r"^BENCH PASS$"),
    "fail": re.compile(r"^BENCH FAIL \(\d+ errors\)$"),
    "error": re.compile(r"^ERROR \[cycle \d+\] "),
    "note": re.compile(r"^\[cycle \d+\] "),
    "header": re.compile(r"^yasawa_l2_tb: test \w+, seed \d+, clk period [\d.]+ ns$"),
    "figure": re.compile(r"^FIGURE \w+ \S+$"),
    "simulator": re.compile(r"^- "),
}

# Sort every line of a log, and record any that fits nothing
def read_log(path, run):
    found = {key: [] for key in patterns}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        problems.append(f"{run} run: no log {path}")
        return found
    for number, line in enumerate(lines, 1):
        for key, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                found[key].append(match)
                break
        else:
            problems.append(f"{run} run: line {number} not parsed: {line}")
    return found

def macro_table(found, run):
    table = {}
    for match in found["macro"]:
        name = match.group(1)
        if name in table:
            problems.append(f"{run} run: {name} reported twice")
        table[name] = tuple(int(value) for value in match.groups()[1:])
    for name in instances:
        if name not in table:
            problems.append(f"{run} run: no report from {name}")
    for name in table:
        if name not in instances:
            problems.append(f"{run} run: {name} is not a macro of the netlist")
    return table

def results(found, run):
    masks = [match.group(2) for match in found["result"]]
    if not masks:
        problems.append(f"{run} run: no finished BIST result read")
    if len(found["start"]) < len(masks):
        problems.append(f"{run} run: more results than BIST starts")
    return masks

def failing(mask, bit):
    return mask[12 - bit] == "1"

# Clean run: every macro walked as often as BIST ran, with no failure anywhere
clean = read_log(clean_log, "clean")
table = macro_table(clean, "clean")
masks = results(clean, "clean")
if clean["fault"]:
    problems.append("clean run: a fault was planted")
if len(clean["pass"]) != 1 or clean["fail"] or clean["error"]:
    problems.append("clean run: the testbench did not pass")
print(f"bist: clean run: {len(masks)} BIST runs, BIST_RESULT failing {' '.join(masks) or 'never read'}")
for mask in masks:
    if mask != "0" * 13:
        problems.append(f"clean run: BIST_RESULT reports failing macros {mask}")
for name, (kind, bit, module) in sorted(instances.items(), key=lambda item: item[1][1]):
    if name not in table:
        continue
    depth, width, walks, cycles, reads, mismatches = table[name]
    tested = walks == len(masks) and walks > 0 and reads == 5 * depth * walks
    passed = tested and mismatches == 0 and not any(failing(mask, bit) for mask in masks)
    print(f"bist: {kind:6s} bit {bit:2d}  {name:30s} {depth}x{width}  "
          f"{'tested' if tested else 'NOT TESTED'}: {walks} March C- walks, {reads} reads, {cycles} cycles a walk  "
          f"{'passed' if passed else 'FAILED'}")
    if not passed:
        problems.append(f"clean run: {name} walks {walks} reads {reads} mismatches {mismatches} in {len(masks)} BIST runs")

# Fault run: the planted macro alone fails, and BIST_RESULT names it
faulty = read_log(fault_log, "fault")
fault_table = macro_table(faulty, "fault")
fault_masks = results(faulty, "fault")
planted = faulty["fault"]
if len(planted) != 1 or planted[0].group(1) != fault_macro:
    problems.append(f"fault run: expected one fault planted in {fault_macro}, found {len(planted)}")
elif fault_macro not in instances:
    problems.append(f"fault run: {fault_macro} is not a macro of the netlist")
else:
    kind, bit, module = instances[fault_macro]
    expected = "".join("1" if index == bit else "0" for index in range(12, -1, -1))
    seen = fault_table.get(fault_macro, (0,) * 6)[5]
    first = fault_masks[0] if fault_masks else "none"
    reported = first == expected
    print(f"bist: fault  bit {bit:2d}  {fault_macro:30s} row {fault_row} bit {fault_bit} stuck at 0: "
          f"{seen} reads hit it, BIST_RESULT failing {first}  {'reported' if reported else 'NOT REPORTED'}")
    if not reported:
        problems.append(f"fault run: BIST_RESULT failing {first}, expected {expected}")
    if seen == 0:
        problems.append("fault run: no read hit the planted cell")
    for name, values in fault_table.items():
        if name != fault_macro and values[5] != 0:
            problems.append(f"fault run: {name} also saw {values[5]} mismatches")
    if faulty["pass"] or not faulty["fail"]:
        problems.append("fault run: the testbench did not fail")

for problem in problems:
    print(f"bist: {problem}")
print(f"bist: {len(instances)} macros in the netlist, {len(problems)} problems")
print("BIST FINAL PASS" if not problems else "BIST FINAL FAIL")
sys.exit(1 if problems else 0)
EOF
