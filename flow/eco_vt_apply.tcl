# yasawa_l2 threshold-voltage swaps made on the routed ECO database

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $build_dir/11_eco.odb
set spef $build_dir/11_eco.spef
set swaps_file $build_dir/reports/11_eco_vt_swaps.txt

stage_log "eco_vt_apply: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count the routed nets, to show that the swaps keep every wire
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed_before [routed_nets]

# Swap each master in the database itself, which keeps the wires
set swaps 0
set in [open $swaps_file]
while {[gets $in line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_vt_apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $old} { error "eco_vt_apply: $name is [[$inst getMaster] getName], not $old" }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} { error "eco_vt_apply: cannot swap $name to $new" }
  incr swaps
}
close $in
set routed_after [routed_nets]
if {$routed_after != $routed_before} {
  error "eco_vt_apply: $routed_before nets had wires before the swaps, $routed_after after"
}
stage_log "eco_vt_apply: $swaps cells swapped, $routed_after nets routed before and after"

# Time the result on the extracted wires
set ::clock_tree_built 1
load_timing
read_parasitics $spef
set slacks [corner_slacks]
log_slacks "swaps made" $slacks
if {$swaps} { write_stage 11_eco }

# Report
set report [open $build_dir/reports/11_eco.rpt a]
puts $report "Swaps made on the database: $swaps, with $routed_after nets routed before and after"
foreach corner {WC BC} {
  puts $report [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner made {*}[dict get $slacks $corner]]
}
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/11_eco_setup.rpt
