# yasawa_l2 clock trees

source [file dirname [info script]]/common.tcl
stage_log "cts: reading $build_dir/7_dpl.odb"
read_db $build_dir/7_dpl.odb
load_timing
source $::env(FASTROUTE_TCL)
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Copy the clock gates next to their registers
source $flow_dir/clock_gates.tcl
detailed_placement

# Buffer the test enable of the gate copies. Every copy shares its gate's SE
# net (test_mode or scan_en), which now reaches up to 280 gates across the
# die; the SDC holds both ports constant, so the resizer sees no slew on
# those nets until the case analysis is lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
stage_log "cts: buffering the test enables of the clock gate copies"
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Build the trees
# Registers are clustered by 16 within 30 um, so that each leaf net stays short
# enough for 60 ps of slew at TT. The macros and the clock gates form a tree of
# their own, which the builder balances against the register tree.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
stage_log "cts: building the trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -balance_levels -obstruction_aware -apply_ndr none -dont_use_dummy_load
write_db $build_dir/8_cts_tree.odb

# Buffer the long wires of the tree
estimate_parasitics -placement
source $flow_dir/clock_wires.tcl

# Propagated clocks, and the SDC read again now that the tree is built
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set ::sdc_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the late corners onto trunks of their own
source $flow_dir/clock_report.tcl
source $flow_dir/clock_trunk.tcl
detailed_placement
estimate_parasitics -placement

# Delay cfg_clk at its port until its mean arrival meets clk's at the slow
# corner, so the registers that cross between the two are clocked together
set clk_mean [mean_clock_arrival clk WC]
set cfg_mean [mean_clock_arrival cfg_clk WC]
stage_log [format "cts: mean arrival at WC: clk %.1f ps, cfg_clk %.1f ps" $clk_mean $cfg_mean]
set cfg_delay_buffer BUFx4_ASAP7_75t_L
set cfg_balance_ps 10.0
set delay_count 0
set root [$block findNet cfg_clk]
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}
proc add_cfg_delay {count} {
  global delay_count root cfg_delay_buffer
  for {set i 0} {$i < $count} {incr i} {
    incr delay_count
    # insert_buffer appends a number to the names it is given
    set inst [sta::sta_to_db_inst [insert_buffer -net [get_nets [$root getName]] -buffer_cell $cfg_delay_buffer \
      -buffer_name cfg_clk_delay_$delay_count -net_name cfg_clk_delayed_$delay_count]]
    lassign [driver_xy $root] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

# Measure one buffer, add the rest at once, then trim by single buffers
if {$clk_mean - $cfg_mean > $cfg_balance_ps} {
  set before $cfg_mean
  add_cfg_delay 1
  set cfg_mean [mean_clock_arrival cfg_clk WC]
  set step [expr {max($cfg_mean - $before, 1.0)}]
  set more [expr {int(floor(($clk_mean - $cfg_mean) / $step))}]
  if {$more > 0} { add_cfg_delay [expr {min($more, 40)}] }
  set cfg_mean [mean_clock_arrival cfg_clk WC]
  while {$clk_mean - $cfg_mean > $cfg_balance_ps && $delay_count < 60} {
    add_cfg_delay 1
    set cfg_mean [mean_clock_arrival cfg_clk WC]
  }
}
stage_log [format "cts: %d delay buffers on cfg_clk; mean arrival at WC: clk %.1f ps, cfg_clk %.1f ps" \
  $delay_count $clk_mean $cfg_mean]
# Delay the clock pins of data macros whose writes are short of setup
source $flow_dir/clock_macros.tcl
# The buffers were placed on top of their drivers and pins; legalize them
detailed_placement

# Repair design rules and setup at the slow corner. Hold waits for global
# routing, whose wires are closer to the extracted ones.
estimate_parasitics -placement
stage_log "cts: repairing design rules"
repair_design
stage_log "cts: repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
report_clock_figures $build_dir/reports/8_cts_clocks.rpt
set report [open $build_dir/reports/8_cts.rpt w]
foreach corner {WC BC} {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report "cfg_clk delay buffers: $delay_count"
puts $report "data macro clock delay buffers: $macro_delay_count"
puts $report "clock gate copies: $clone_count; long-wire buffers: $wire_buffers; corner trunks: $trunk_count"
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/8_cts_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/8_cts_hold.rpt
foreach file {8_cts.rpt 8_cts_clocks.rpt} {
  foreach line [split [exec cat $build_dir/reports/$file] "\n"] { stage_log "cts: $line" }
}

write_stage 8_cts
