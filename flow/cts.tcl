# yasawa_l2 clock trees
#
# The SRAM clock pins leave the tree while it is built and are then hung on
# the leaf net of the register tree nearest to each, so the macros are clocked
# with the flops around them. cfg_clk is then delayed at its root until its
# registers' mean arrival meets clk's. Timing is repaired with the SDC read
# again once the tree exists, so the port budgets count from the mean arrival.

source [file dirname [info script]]/common.tcl
stage_log "cts: reading $build_dir/7_dpl.odb"
read_db $build_dir/7_dpl.odb
load_timing
source $::env(FASTROUTE_TCL)
file mkdir $build_dir/reports
set block [ord::get_db_block]

# A BUFx12 tree; clock wires are estimated on M5 (load_timing)
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# LVT, like the tree, so that the two stay balanced at every corner
set cfg_delay_buffer BUFx4_ASAP7_75t_L
set cfg_balance_ps 10.0
# Hold margin at every corner, against the extraction's spread from the estimate
set hold_margin_ps 5.0

# Take the macros' clock pins off their nets
set macro_clock_pins {}
foreach inst [concat [data_macros] [tag_macros] [sharer_macros]] {
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} { error "cts: [$inst getName] has no clk pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "cts: [$inst getName]/clk is not connected" }
  lappend macro_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
stage_log "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the trees
repair_clock_inverters
stage_log "cts: building the trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Leaf nets of the register tree below a net: nets that clock a flop, found
# through buffers. Clock gates end the walk, since their outputs are gated.
proc tree_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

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

# Hang each macro clock pin on the nearest leaf of its own net's tree
set hung {}
foreach item $macro_clock_pins {
  lassign $item iterm net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { error "cts: clock net $net_name is gone after the tree" }
  set leaves [tree_leaf_nets $root]
  if {![llength $leaves]} { error "cts: the tree below $net_name has no leaf" }
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [driver_xy $leaf] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  $iterm connect $best
  lappend hung [format "%-40s on %-30s %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}
stage_log "cts: macro clock pins hung on the register tree"
write_db $build_dir/8_cts_tree.odb

# Propagated clocks, and the SDC read again now that the tree is built
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set ::sdc_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cfg_clk at its port until its mean arrival meets clk's at the slow
# corner, so the registers that cross between the two are clocked together
set clk_mean [mean_clock_arrival clk WC]
set cfg_mean [mean_clock_arrival cfg_clk WC]
stage_log [format "cts: mean arrival at WC: clk %.1f ps, cfg_clk %.1f ps" $clk_mean $cfg_mean]
set delay_count 0
set root [$block findNet cfg_clk]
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
# The buffers were placed on top of their drivers; legalize them
detailed_placement

# Repair after the tree: design rules, setup at the slow corner, then hold at
# every corner with a margin, and legalize
estimate_parasitics -placement
stage_log "cts: repairing design rules"
repair_design
stage_log "cts: repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100
# Free the delay cells for hold repair. The platform bars every xp cell, and
# buffers alone took over 14,000 cells here without closing hold. Setup must
# not suffer: delay cells slow down about three times as much at SS as at FF,
# and hold repair that was allowed to break setup lost 560 ps on the fill data
# into the data macros.
stage_log "cts: repairing hold"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
set report [open $build_dir/reports/8_cts.rpt w]
foreach corner {WC BC} {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach clock {clk cfg_clk} {
  foreach corner {WC BC} {
    puts $report [format "%s mean arrival at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
puts $report "cfg_clk delay buffers: $delay_count"
puts $report "Macro clock pins:"
foreach line $hung { puts $report "  $line" }
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/8_cts_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/8_cts_hold.rpt
report_clock_skew > $build_dir/reports/8_cts_skew.rpt
foreach line [split [exec cat $build_dir/reports/8_cts.rpt] "\n"] { stage_log "cts: $line" }

write_stage 8_cts
