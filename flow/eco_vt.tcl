# yasawa_l2 threshold-voltage swaps chosen on the routed ECO database

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $build_dir/11_eco.odb
set spef $build_dir/11_eco.spef
set setup_margin 5.0
set rounds 3

# Read the routed design and its extracted wires
stage_log "eco_vt: reading $odb_file and $spef"
read_db $odb_file
set ::clock_tree_built 1
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route globally, since the resizer reads the router's routes and stops with
# signal 11 when the session holds none. The detailed wires stay.
global_route -congestion_iterations 50 -allow_congestion
read_parasitics $spef
set slacks_before [corner_slacks]
log_slacks "before the swaps" $slacks_before

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc vt_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

# Repair setup by threshold-voltage swaps alone. The R, L and SL flavours of a
# cell differ only in their implant layers, so a swap needs no new wire. The
# resizer estimates the nets of a swapped cell from placement, so each round is
# timed again on the extracted wires, and a round that takes hold below zero
# at either corner is undone. The resizer also takes the wires off the nets of
# every cell it swaps (32 nets open at sign-off in the trial), so this session
# only lists the swaps, and flow/eco_vt_apply.tcl makes them on the database.
set initial [instance_masters]

# Keep the delay cells out of the swaps. The resizer counts a BUFx2 of another
# flavour as a swap for an HB2, which would give up the cell's hold delay and
# change its width (hold_cell19696 in the trial of d80a7b0).
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} { lappend delay_cells [string map {\\ ""} [$inst getName]] }
}
set_dont_touch [get_cells $delay_cells]
stage_log "eco_vt: [llength $delay_cells] delay cells kept out of the swaps"
set swapped 0
set undone ""
for {set round 1} {$round <= $rounds} {incr round} {
  if {[sta::worst_slack -max -corner WC] >= 0.0} break
  set before [instance_masters]
  if {[catch {repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100} message]} {
    stage_log "eco_vt: the swap repair stopped: $message"
  }
  if {[llength [$block getInsts]] != [dict size $before]} { error "eco_vt: the swap repair added or removed cells" }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco_vt: the swap repair added $name" }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    # Undo a resize that is not a swap of flavour, since it may change the
    # cell's width: the resizer's swap sequence also took place12212 from
    # BUFx6f to BUFx12f in the eighth clean-checkout run
    if {[vt_stem $old] ne [vt_stem $new]} {
      replace_cell $name $old
      stage_log "eco_vt: $name put back from $new to $old"
      continue
    }
    lappend changed [list $name $old]
  }
  read_parasitics $spef
  set hold [expr {min([sta::worst_slack -min -corner WC], [sta::worst_slack -min -corner BC])}]
  if {$hold < 0.0} {
    foreach item $changed { replace_cell {*}$item }
    read_parasitics $spef
    set undone [format "round %d undone: its %d swaps took hold to %.1f ps" $round [llength $changed] $hold]
    stage_log "eco_vt: $undone"
    break
  }
  incr swapped [llength $changed]
  stage_log [format "eco_vt: round %d, %d cells swapped, setup at WC %.1f ps" $round [llength $changed] \
    [sta::worst_slack -max -corner WC]]
  if {![llength $changed]} break
}
set slacks_after [corner_slacks]
log_slacks "after the swaps" $slacks_after

# List the swaps
set out [open $build_dir/reports/11_eco_vt_swaps.txt w]
dict for {name master} [instance_masters] {
  if {$master ne [dict get $initial $name]} { puts $out "$name [dict get $initial $name] $master" }
}
close $out

# Report
set report [open $build_dir/reports/11_eco.rpt a]
puts $report ""
puts $report "Threshold-voltage swaps on the extracted wires: $swapped cells[expr {$undone ne "" ? ", $undone" : ""}]"
puts $report [format "%-7s %-7s %10s %10s %10s %10s" Corner Stage "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {WC BC} {
  foreach {stage slacks} [list before $slacks_before swapped $slacks_after] {
    puts $report [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner $stage {*}[dict get $slacks $corner]]
  }
}
close $report
