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
detailed_placement

# Repair hold on the scan inputs
source $flow_dir/scan_hold.tcl
detailed_placement

# Route
stage_log "grt: global routing"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/9_grt_congestion.rpt -verbose

# Repair on global-route parasitics, rerouting what moved
estimate_parasitics -global_routing
stage_log "grt: repairing design rules"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_grt_congestion_design.rpt

estimate_parasitics -global_routing
stage_log "grt: repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100

# Repair hold at every corner with the margin that extraction takes away from
# the global-route estimate. The platform bars the HB delay cells with every
# xp cell; buffers alone took over 14,000 cells here without closing hold.
# Setup must not suffer, since delay cells slow down about three times as much
# at SS as at FF.
stage_log "grt: repairing hold with a margin of $hold_margin ps"
set cells_before [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
puts $report "hold repair: $hold_cells cells at a margin of $hold_margin ps"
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
