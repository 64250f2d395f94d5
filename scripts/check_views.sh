#!/usr/bin/env bash
# yasawa_l2 view consistency run
set -uo pipefail

cd "$(dirname "$0")/.."
: "${BUILD_DIR:?}" "${VIEWS_DIR:?}" "${VIEW_WORK:?}" "${SIGNOFF_OUT:?}" "${CHECK_DIR:?}" "${FLOW_HOME:?}"
export BUILD_DIR VIEWS_DIR VIEW_WORK SIGNOFF_OUT CHECK_DIR FLOW_HOME
export VIEW_THREADS=${VIEW_THREADS:-2}
sessions=${CHECK_SESSIONS:-2}
rm -rf "$CHECK_DIR"
mkdir -p "$CHECK_DIR"

# Check that sign-off judged this database and GDS
CHECK_STEP=inputs tclsh scripts/check_views.tcl || exit 1

# Time the netlist, then the abstract, of each mode and corner
run_pair() {
  local mode=${1%:*} corner=${1#*:}
  for step in netlist abstract; do
    echo "check_views: ${mode} ${corner} ${step}"
    local log=$CHECK_DIR/${mode}_${corner}_${step}.log
    CHECK_STEP=$step VIEW_MODE=$mode VIEW_CORNER=$corner \
      openroad -no_init -threads "$VIEW_THREADS" -exit scripts/check_views.tcl > "$log" 2>&1
    grep -E '^check_views: .*(FAIL|PASS)|^Error|ERROR' "$log"
  done
}
export -f run_pair
printf '%s\n' func:SS func:TT func:FF shift:SS shift:TT shift:FF | xargs -P "$sessions" -I{} bash -c 'run_pair {}'

# Collect the table
CHECK_STEP=summary tclsh scripts/check_views.tcl | tee "$CHECK_DIR/summary.txt"
