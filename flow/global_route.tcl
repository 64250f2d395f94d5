# yasawa_l2 global routing

source [file dirname [info script]]/common.tcl
stage_log "grt: reading $build_dir/8_cts.odb"
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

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
stage_log "grt: repairing setup and hold"
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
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
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/9_grt_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/9_grt_hold.rpt
foreach line [split [exec cat $build_dir/reports/9_grt.rpt] "\n"] { stage_log "grt: $line" }

write_stage 9_grt
