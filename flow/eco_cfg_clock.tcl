# yasawa_l2 cfg_clk balance on the routed database, by flavour swaps of the
# delay buffers at the cfg_clk pin
#
# Run by flow/eco_size.tcl on ECO_SIZE_ODB and ECO_SIZE_SPEF before its other
# steps. The clock tree stage sets the chain with wires estimated from
# placement, and routing then moves clk's leaves: in the tenth clean-checkout
# run cfg_clk's registers were clocked 23 ps before clk's on average at SS,
# against a target of 10 ps. The chain's buffers are swapped one at a time to
# a slower flavour (SL to L, L to R) while cfg_clk is early, or to a faster one
# while it is late, until the mean arrivals at WC are within target_ps. The
# flavours differ only in their implant layers, so no wire changes. A swap is
# kept only while the gap shrinks, setup at WC stays at or above the lower of
# zero and its value before the step, and hold at WC and BC stays at or above
# the lower of hold_margin and its value before the step.

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $::env(ECO_SIZE_ODB)
set spef $::env(ECO_SIZE_SPEF)
set report_file $::env(ECO_SIZE_REPORT)
set target_ps 5.0
set hold_margin 3.0

stage_log "eco_cfg_clock: reading $odb_file and $spef"
read_db $odb_file
set ::clock_tree_built 1
load_timing
set block [ord::get_db_block]
read_parasitics $spef

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed_before [routed_nets]

proc gap {} { return [expr {[mean_clock_arrival clk WC] - [mean_clock_arrival cfg_clk WC]}] }
proc design_slacks {} {
  return [list [sta::worst_slack -max -corner WC] [sta::worst_slack -min -corner WC] [sta::worst_slack -min -corner BC]]
}
proc flavour_step {master slower} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
  set steps [expr {$slower ? {SL L L R} : {R L L SL}}]
  if {![dict exists $steps $flavour]} { return "" }
  set name "$stem[dict get $steps $flavour]"
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}
proc swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} { error "eco_cfg_clock: cannot swap [$inst getName] to $master_name" }
}

# The delay chain that the clock tree stage put at the pin
set chain {}
foreach inst [$block getInsts] {
  if {[string match cfg_clk_delay_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend chain $inst
  }
}
set gap_before [gap]
lassign [design_slacks] setup_wc hold_wc hold_bc
set first [format "cfg_clk balance: %d delay buffers; mean arrival at WC clk %.1f ps, cfg_clk %.1f ps, gap %.1f ps; setup %.1f ps at WC, hold %.1f / %.1f ps at WC / BC" \
  [llength $chain] [mean_clock_arrival clk WC] [mean_clock_arrival cfg_clk WC] $gap_before $setup_wc $hold_wc $hold_bc]
stage_log "eco_cfg_clock: $first"

# Swap one buffer at a time toward the clk mean
set gap_now $gap_before
set kept {}
set stop ""
foreach inst $chain {
  if {abs($gap_now) <= $target_ps} break
  set old [[$inst getMaster] getName]
  set new [flavour_step $old [expr {$gap_now > 0}]]
  if {$new eq ""} continue
  swap $inst $new
  set gap_next [gap]
  lassign [design_slacks] setup hold_w hold_b
  if {abs($gap_next) < abs($gap_now) && $setup >= min($setup_wc, 0.0) && $hold_w >= min($hold_wc, $hold_margin)
      && $hold_b >= min($hold_bc, $hold_margin)} {
    lappend kept "[$inst getName] $old to $new"
    set gap_now $gap_next
    lassign [list $setup $hold_w $hold_b] setup_wc hold_wc hold_bc
  } else {
    swap $inst $old
    set stop [format "stopped at %s (%s to %s): gap %.1f ps, setup %.1f ps, hold %.1f / %.1f ps" \
      [$inst getName] $old $new $gap_next $setup $hold_w $hold_b]
    break
  }
}
set last [format "%d swapped; gap %.1f ps; setup %.1f ps at WC, hold %.1f / %.1f ps at WC / BC%s" [llength $kept] \
  $gap_now $setup_wc $hold_wc $hold_bc [expr {$stop eq "" ? "" : "; $stop"}]]
stage_log "eco_cfg_clock: $last"

set routed_after [routed_nets]
if {$routed_after != $routed_before} {
  error "eco_cfg_clock: $routed_before nets had wires before the swaps, $routed_after after"
}
if {[llength $kept]} { write_db $odb_file }
set out [open $report_file a]
puts $out ""
puts $out "cfg_clk balance (flow/eco_cfg_clock.tcl), $routed_after nets routed before and after"
puts $out "  $first"
puts $out "  $last"
foreach swap $kept { puts $out "  $swap" }
close $out
