# yasawa_l2 detailed placement

source [file dirname [info script]]/common.tcl
stage_log "place: reading $build_dir/6_gpl.odb"
read_db $build_dir/6_gpl.odb
load_timing
source $::env(FASTROUTE_TCL)
file mkdir $build_dir/reports

# Repair slew, capacitance and fanout. Case analysis is lifted meanwhile,
# because the repair skips constant nets, and the slew of the test_mode and
# scan_en trees would still reach the data paths.
estimate_parasitics -placement
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} { lappend held [list $port $value] }
}
foreach item $held { unset_case_analysis [lindex $item 0] }
stage_log "place: repairing design rules, [llength $held] constant ports included"
repair_design
foreach item $held { set_case_analysis [lindex $item 1] [lindex $item 0] }
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation 5 [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation 5 [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Legalize
stage_log "place: legalizing"
detailed_placement
optimize_mirroring

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
stage_log "place: repairing setup"
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# Report setup at the slow corner
estimate_parasitics -placement
set wns [sta::worst_slack -max -corner WC]
set tns [sta::total_negative_slack -max -corner WC]
stage_log [format "place: setup WNS %.1f ps, TNS %.1f ps at WC" $wns $tns]
set timing [open $build_dir/reports/7_dpl_setup.rpt w]
puts $timing [format "Setup at WC after detailed placement: WNS %.1f ps, TNS %.1f ps" $wns $tns]
puts $timing [format "%10s  %-60s %s" "slack/ps" "endpoint" "startpoint"]
set worst {}
foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $timing [format "%10.1f  %-60s %s" {*}$item]
}
close $timing
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded >> $build_dir/reports/7_dpl_setup.rpt

# Hold the result to the stage's rules
source $flow_dir/place_checks.tcl

write_stage 7_dpl
