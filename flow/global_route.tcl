# yasawa_l2 global routing

source [file dirname [info script]]/common.tcl
stage_log "grt: reading $build_dir/8_cts.odb"
read_db $build_dir/8_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# Delay the clocks of early port registers
source $flow_dir/clock_report.tcl
estimate_parasitics -placement
source $flow_dir/clock_early.tcl
source $flow_dir/clock_skew.tcl
source $flow_dir/clock_late.tcl
detailed_placement

# Stitch the scan chains again on the built tree
estimate_parasitics -placement
source $flow_dir/scan_order.tcl
detailed_placement

# Repair hold with delay cells at the register inputs
source $flow_dir/hold_cells.tcl
detailed_placement

# Route
stage_log "grt: global routing"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/9_grt_congestion.rpt -verbose

# Repair on global-route parasitics, rerouting what moved. The slew limit is
# met with a margin of 15%: the clean-checkout run's extracted wires read up
# to 360 ps at pins that this repair had left under the 320 ps limit (12.5%).
set slew_margin 15
estimate_parasitics -global_routing
stage_log "grt: repairing design rules with a slew margin of $slew_margin%"
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_grt_congestion_design.rpt

# Setup is repaired with a margin for the slack that detailed routing and
# extraction take from the global-route estimate: the worst path lost 20.8 ps
# between the two in the second clean-checkout run (-30.9 to -51.7 ps) and
# 14.8 ps in the data macro clock trial (-16.2 to -31.0 ps), while the ECO's
# setup repair on the routed design can only size cells (GRT-0703).
set grt_setup_margin 15.0
estimate_parasitics -global_routing
stage_log "grt: repairing setup with a margin of $grt_setup_margin ps"
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100

# Repair what hold the delay cells left, at every corner with the margin
# that extraction takes away from the global-route estimate, and keep the
# setup margin of the repair above. This once ran only on a few hundred
# endpoints, since the resizer had not finished on the 9,900 inputs that
# were short before the delay cells existed. In the third clean-checkout run
# 1,389 endpoints were left here, and the ECO's resizer repaired 1,253 of
# them on the routed design in 77 s; but it added some 700 cells between
# routed wires, and the ECO's detailed routing then stopped at 85 violations,
# some at the new cells' nets. They are repaired here instead, before
# detailed routing lays out any wire.
set hold_left 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  if {![string match */SI [get_full_name [$path pin]]]} { incr hold_left }
}
stage_log "grt: $hold_left endpoints short of $hold_margin ps of hold"
set cells_before [llength [$block getInsts]]
# Leave the scan inputs out, since flow/hold_cells.tcl repaired them to a
# margin of their own
set_false_path -hold -to [get_pins */SI]
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin -max_buffer_percent 40
unset_path_exceptions -hold -to [get_pins */SI]
check_scan_hold_timed grt
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_grt_congestion_timing.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
set report [open $build_dir/reports/9_grt.rpt w]
foreach corner {WC BC} {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report "hold: $hold_cell_count delay cells at register inputs, then $hold_cells cells from the resizer on $hold_left endpoints, at a margin of $hold_margin ps"
close $report
report_clock_figures $build_dir/reports/9_grt_clocks.rpt
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/9_grt_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/9_grt_hold.rpt
foreach file {9_grt.rpt 9_grt_clocks.rpt} {
  foreach line [split [exec cat $build_dir/reports/$file] "\n"] { stage_log "grt: $line" }
}

write_stage 9_grt
