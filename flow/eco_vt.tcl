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

# Signal pins and their nets, by instance, to find the resizer's pin swaps
proc instance_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend list [[$iterm getMTerm] getName] $net
    }
    dict set pins [$inst getName] $list
  }
  return $pins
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
  set pins_before [instance_pins]
  set hold_before [expr {min([sta::worst_slack -min -corner WC], [sta::worst_slack -min -corner BC])}]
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
  # Put back the resizer's pin swaps, which would need new wires, and which
  # the swap list cannot carry: in the ninth run's trial the session read
  # -1.0 ps with them, and the database -10.4 ps after the swaps alone
  set unswapped 0
  dict for {name list} [instance_pins] {
    set old_list [dict get $pins_before $name]
    if {$list eq $old_list} continue
    set inst [$block findInst $name]
    foreach {pin net} $list { [$inst findITerm $pin] disconnect }
    foreach {pin net} $old_list { [$inst findITerm $pin] connect $net }
    incr unswapped
  }
  if {$unswapped} { stage_log "eco_vt: pins of $unswapped cells put back as they were" }
  read_parasitics $spef
  set hold [expr {min([sta::worst_slack -min -corner WC], [sta::worst_slack -min -corner BC])}]
  # Undo a round that takes hold below zero, or further below it than it was.
  # The ninth run's trial undid 15 swaps that took setup from -17.7 to +5.1 ps,
  # since hold stood at -4.4 ps at BC before them, at an input that no swap
  # touched.
  if {$hold < min(0.0, $hold_before - 0.05)} {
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

# Repair what hold is left by swaps to a slower flavour (SL to L, L to R) on
# the shortest paths, which needs no new wire either. Each round takes, for
# every endpoint under hold_target ps, the cell of its shortest path with the
# most setup slack at its output, and keeps the swap only while that output
# keeps setup_margin ps of setup slack, the worst of every path through it. A
# slower cell only lengthens the paths through it, so no other hold slack
# falls. In the ninth run's trial the ECO's routing left
# u_req_queue.newest_write 4.4 ps short of hold at BC, on a path from
# req_valid into a leaf clocked 54 ps after the mean, whose delay cell at the
# pin the ECO had not placed for lack of setup room.
set hold_target 2.0
proc vt_slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return "$stem[dict get {SL L L R} $flavour]"
  }
  return ""
}
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set chosen {}
  # Take the pins of every short path first: reading a setup slack below
  # updates the timing, which frees the paths that find_timing_paths
  # returned. Reading them afterwards stopped the session with signal 11 in
  # sta::Path::vertex in the tenth clean-checkout run, with hold at BC at
  # -3.9 ps on more than one endpoint.
  set short_paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    lappend short_paths [lrange [[$end path] pins] 1 end]
  }
  foreach path_pins $short_paths {
    set best ""
    set best_slack $setup_margin
    # The path's pins run from the endpoint back; pass the endpoint and stop
    # at the startpoint, so that no cell of the clock tree is slowed
    foreach pin $path_pins {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} break
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} break
      if {[get_property $pin direction] ne "output"} continue
      if {[string match HB* [$master getName]]} continue
      set slower [vt_slower [$master getName]]
      if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$slack > $best_slack} {
        set best [list [$inst getName] [$master getName] $slower [get_full_name $pin]]
        set best_slack $slack
      }
    }
    if {$best ne "" && ![dict exists $chosen [lindex $best 0]]} { dict set chosen [lindex $best 0] [lrange $best 1 end] }
  }
  if {![dict size $chosen]} break
  dict for {name item} $chosen {
    lassign $item old new pin_name
    replace_cell $name $new
  }
  read_parasitics $spef
  set kept 0
  dict for {name item} $chosen {
    lassign $item old new pin_name
    if {[get_property [get_pins $pin_name] slack_max] < $setup_margin} {
      replace_cell $name $old
    } else {
      incr kept
    }
  }
  read_parasitics $spef
  incr hold_swaps $kept
  stage_log [format "eco_vt: hold round %d, %d swaps to a slower flavour tried, %d kept; hold at WC %.1f ps, at BC %.1f ps" \
    $round [dict size $chosen] $kept [sta::worst_slack -min -corner WC] [sta::worst_slack -min -corner BC]]
  if {!$kept} break
}

set slacks_after [corner_slacks]
log_slacks "after the swaps" $slacks_after

# List the swaps
set out [open $build_dir/reports/11_eco_vt_swaps.txt w]
dict for {name master} [instance_masters] {
  if {$master ne [dict get $initial $name]} { puts $out [list $name [dict get $initial $name] $master] }
}
close $out

# Report
set report [open $build_dir/reports/11_eco.rpt a]
puts $report ""
puts $report "Threshold-voltage swaps on the extracted wires: $swapped cells for setup[expr {$undone ne "" ? " ($undone)" : ""}], $hold_swaps to a slower flavour for hold"
puts $report [format "%-7s %-7s %10s %10s %10s %10s" Corner Stage "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {WC BC} {
  foreach {stage slacks} [list before $slacks_before swapped $slacks_after] {
    puts $report [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner $stage {*}[dict get $slacks $corner]]
  }
}
close $report
