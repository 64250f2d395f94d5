# yasawa_l2 timing ECO on the routed database

# Keep the thread count of the command line, which settings.tcl would override
set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set input_odb $build_dir/10_drt.odb
file mkdir $build_dir/reports

# The ECO routes every net again from its global route, which moves the
# slack and slew of paths it did not repair too. In the sixth clean-checkout
# run, routing after the ECO took 8 ps of hold at BC from a repair to 10 ps,
# and 20 pins repaired to 5% under the slew limit read up to 4.6% over it at
# sign-off.
set setup_margin 10.0
set slew_margin 10
# Routing took up to 12 ps of setup from hold cells that met 5 ps on placement estimates
set hold_setup_margin 20.0
set hold_margin 15.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Count the violations that detailed routing left in the input
set input_violations_file $build_dir/reports/10_drt_violations.rpt
if {![file exists $input_violations_file]} { error "eco: $input_violations_file is missing" }
set input_violations [regexp -all -line {^violation type:} [exec cat $input_violations_file]]

# Extract the routed wires in a session of their own. Extraction rewrites every
# wire it reads and drops the detailed router's patches, so it never runs on
# the database that is edited and written.
proc extract_session {odb spef} {
  file delete $spef
  stage_log "eco: extracting $odb"
  exec openroad -no_init -no_splash -threads $::threads << [join [list \
    [list read_db $odb] \
    [list read_liberty [lindex $::env(WC_LIB_FILES) 0]] \
    [list source $::env(SET_RC_TCL)] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] \n] >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "eco: extraction wrote no $spef" }
}
set input_spef $build_dir/11_eco_input.spef
extract_session $input_odb $input_spef

# Read the design, and time it on the extracted wires
stage_log "eco: reading $input_odb"
read_db $input_odb
set ::clock_tree_built 1
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route every net globally first, so that the incremental router below holds
# a route for every net. The resizer estimates some moves from the router's
# routes whatever parasitics it was given: with no global route in the session
# it stopped with signal 11 in grt::GlobalRouter::getPinGridPositions
# (UnbufferMove, through makeBufferedNetGroute), and with only the routes
# stored in the database, with RSZ-0074. The detailed wires are not touched.
stage_log "eco: global routing, so that the router holds a route for every net"
global_route -congestion_iterations 50 -allow_congestion

read_parasitics $input_spef
set slacks_before [corner_slacks]
log_slacks "before" $slacks_before

# Note every instance and the pins of every net, to find what the repair touches
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set wired [$net getName] [net_pins $net]
}

# Repair setup at WC, then hold at both corners without giving setup back,
# inside the global router's incremental mode. On the closure build the setup
# repair stopped with RSZ-0074 ("found route to 1 pins, expected 5") when its
# first move, a buffer removal, estimated a net from the router's route, while
# the hold repair ran to its end. If setup repair stops, it is run again
# without buffer removal, buffering and cloning (sizing, threshold-voltage and
# pin swaps), and the report says so.
global_route -start_incremental
set resizer_stops {}

# Repair slew on the extracted wires, with a margin for the wires that the
# ECO routes again. The flow's repair at global routing works on estimates,
# and the clean-checkout run's sign-off read 15 pins over the limit.
stage_log "eco: repairing design rules with a slew margin of $slew_margin%"
if {[catch {repair_design -slew_margin $slew_margin} message]} {
  lappend resizer_stops "design rule repair: $message"
  stage_log "eco: the design rule repair stopped: $message"
}
stage_log "eco: repairing setup"
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
  lappend resizer_stops "setup: $message"
  stage_log "eco: the setup repair stopped: $message; repairing setup by sizing alone"
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning} message]} {
    lappend resizer_stops "setup by sizing: $message"
    stage_log "eco: the setup repair by sizing stopped: $message"
  }
}
# A resizer that stops in the middle of a move can leave the cell it was
# adding with no net on any signal pin: the second clean-checkout run kept
# such a buffer (rebuffer17328, BUFx3) after GRT-0703, and the sign-off
# structure check found its input undriven. A buffer removal that stops
# leaves an old cell bare in the same way: in the fourth clean-checkout run
# the setup repair stopped on GRT-0703 after it had taken hold28944, a hold
# buffer from global routing, out of its net, and the cell stayed with no
# net on A or Y. Remove every cell, new or old, that has signal pins and is
# connected to nothing; such a cell drives nothing and is driven by nothing.
proc orphan_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set signals 0
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      incr signals
      if {[$iterm getNet] ne "NULL"} { set connected 1; break }
    }
    if {$signals && !$connected} { lappend found $inst }
  }
  return $found
}
set orphans [orphan_cells]
foreach inst $orphans {
  stage_log "eco: removing [$inst getName] ([[$inst getMaster] getName]), which the stopped resizer left unconnected"
  odb::dbInst_destroy $inst
}
stage_log "eco: [llength $orphans] unconnected cells removed"
stage_log "eco: repairing hold"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Leave the scan inputs to the delay cells below, at a margin of their own
set_false_path -hold -to [get_pins */SI]
if {[catch {repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin} message]} {
  lappend resizer_stops "hold: $message"
  stage_log "eco: the hold repair stopped: $message"
}
unset_path_exceptions -hold -to [get_pins */SI]
check_scan_hold_timed eco

# Endpoints short of the hold margin at either corner, scan inputs by their own
proc hold_misses {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [get_property $end endpoint]]
    if {[string match */SI $name] && [$end slack] * 1e12 >= $::scan_eco_hold_margin} continue
    lappend names $name
  }
  return $names
}
proc pin_margin {name} {
  return [expr {[string match */SI $name] ? $::scan_eco_hold_margin : $::hold_margin}]
}

# Put a delay cell in front of each pin that is still short of hold.
# repair_timing leaves the request queue's payload inputs, which share one input
# buffer for all eight entries. A cell is placed where setup at WC has 60 ps
# of room, or room for three times the hold the pin needs (the rate of
# flow/hold_cells.tcl) if that is less, and is stepped down until its setup
# slack is kept. The data macro clock trial, which asked for 60 ps whatever
# the need, left 28 endpoints short of hold, 19 of them data macro inputs.
# The third clean-checkout run asked for three times the need alone: it
# skipped five of the request queue's payload inputs, whose setup slack was
# less than three times their need, and they ended 59.6 ps short of hold at
# WC after routing.
set delay_count 0
for {set round 1} {$round <= 4} {incr round} {
  set inserted {}
  foreach name [hold_misses $hold_margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set need [expr {[pin_margin $name] - [get_property $pin slack_min]}]
    if {[get_property $pin slack_max] < $hold_setup_margin + min(60.0, 3.0 * $need)} continue
    set cell [lindex $delay_cells [expr {min(3, int($need / 6.0))}]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold -net_name eco_hold_net \
      -location $location]
    lappend inserted [get_full_name $buffer]
  }
  if {![llength $inserted]} break
  incr delay_count [llength $inserted]
  foreach name $inserted {
    set index [lsearch $delay_cells [get_property [get_cells $name] ref_name]]
    while {$index > 0 && [get_property [get_pins $name/Y] slack_max] < $hold_setup_margin} {
      incr index -1
      replace_cell $name [lindex $delay_cells $index]
    }
  }
  stage_log "eco: hold round $round, [llength $inserted] delay cells"
}
set hold_left [hold_misses $hold_margin]
stage_log "eco: $delay_count delay cells placed by pin, [llength $hold_left] endpoints still short of hold"

# Legalize new and resized cells only, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Count the cells that the repair added, resized and removed
set added 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} { incr added; continue }
  dict set kept $name 1
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} { incr resized }
}
set removed [expr {[dict size $placed] - [dict size $kept]}]
stage_log "eco: $added cells added, $resized resized, $removed removed"

# Take the wires off every net whose pins were added, removed, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} { dict set touched $name 1 }
}
unroute [dict keys $touched]
# The full global route above leaves the overflow of the routed design, which
# the incremental mode would report as an error (GRT-0116); the detailed router
# works from the guides either way
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/11_eco_congestion.rpt
global_connect
stage_log "eco: [dict size $touched] nets touched"

# Route the whole design again in detail from the global routes, as the
# flow's detailed routing stage does, with every signal wire taken off first.
# Routed among the old wires, the sixth clean-checkout run's 797 changed nets
# stopped on DRT-1231 at a pin whose access the old wires had closed, and
# after a retry left 44 violations that the router's later iterations did not
# touch. An earlier form routed only the touched
# nets with every other net held as special wiring, which the router does not
# check for corner spacing and end-of-line rules: the clean-checkout run's
# sign-off found 142 such markers at the nets that its ECO had routed. Two
# other forms were tried on that run's database. With the other nets kept as
# regular wiring without global routes, the router's first iteration took 14
# minutes for 198 nets, and its second, which rips up every net of a window,
# went at the pace of a whole design. Its later iterations alone, which rip
# up only the nets of a violation (-single_step_dr), did nothing in a new
# session, which holds no violations yet. Wires move, so the hold repair above
# keeps a margin for it, and the timing below is read after this routing.
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr to_route }
}
set signal_nets {}
foreach net [$block getNets] { if {![$net isSpecial]} { lappend signal_nets [$net getName] } }
set unrouted [unroute $signal_nets]
stage_log "eco: detailed routing of the design, $to_route changed nets without wires, wires taken off $unrouted more"
# If a pin still has no access point (DRT-1231), take the wires off the
# signal nets of that pin's cell (its clock net stays) and route again, up to
# eight times, before taking every wire off once more. The third clean-checkout
# run's last resort, every wire taken off after a stop in the same session,
# took an hour on the slower machine and stopped at 85 violations.
proc route_eco {} {
  global build_dir
  detailed_route -output_drc $build_dir/reports/11_eco_violations.rpt -or_seed 42 -verbose 1
}
set route_stops 0
while {[catch {tee -variable route_output route_eco} message]} {
  incr route_stops
  set pin ""
  regexp {Pin (\S+) does not have access point} $route_output -> pin
  set inst NULL
  if {$pin ne ""} {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  }
  if {$route_stops <= 8 && $inst ne "NULL"} {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { lappend names [$net getName] }
    }
    stage_log "eco: detailed routing stopped: $message at $pin; taking the wires off the [llength $names] nets of [$inst getName] and routing again"
    unroute $names
    continue
  }
  stage_log "eco: detailed routing stopped: $message ($route_stops stops, pin '$pin'); routing again with every wire taken off"
  set names {}
  foreach net [$block getNets] { if {![$net isSpecial]} { lappend names [$net getName] } }
  unroute $names
  route_eco
  break
}
unset -nocomplain route_output
set violations [detailed_route_num_drvs]
stage_log "eco: $violations violations after routing, $input_violations in the input"
if {![design_is_routed -verbose]} { error "eco: some nets are not routed" }

write_stage 11_eco

# Time the result on its own extracted wires, now that the database is written
stage_log "eco: extracting the result"
set output_spef $build_dir/11_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_spef
read_parasitics $output_spef
set slacks_after [corner_slacks]
log_slacks "after" $slacks_after

# Report
set report [open $build_dir/reports/11_eco.rpt w]
puts $report "Timing on extracted wires (ps)"
puts $report [format "%-7s %-7s %10s %10s %10s %10s" Corner Stage "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {WC BC} {
  foreach {stage slacks} [list before $slacks_before after $slacks_after] {
    puts $report [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner $stage {*}[dict get $slacks $corner]]
  }
}
puts $report ""
puts $report "Cells added: $added ($delay_count delay cells placed by pin)"
puts $report "Cells resized: $resized"
puts $report "Cells removed: $removed"
puts $report "Nets without wires before routing: $to_route"
puts $report "Endpoints short of hold by the margin before routing: [llength $hold_left]"
foreach name $hold_left { puts $report "  $name" }
puts $report "Detailed routing violations: $violations after the ECO's routing, $input_violations in the input"
if {[llength $resizer_stops]} {
  foreach stop $resizer_stops { puts $report "Resizer stopped in the $stop" }
} else {
  puts $report "Resizer: setup and hold repairs ran to their end"
}
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/11_eco_setup.rpt
foreach corner {WC BC} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $build_dir/reports/11_eco_hold_$corner.rpt
}

# Route the nets of any new violation again, in a session of its own, and keep
# the result only if it routed every net and left fewer violations. The
# timing above is that of the first pass, which differs from the kept
# database in these nets' wires alone.
if {$violations > 0} {
  stage_log "eco: detailed routing left $violations new violations; routing their nets again"
  set reroute_odb $build_dir/11_eco_reroute.odb
  set reroute_report $build_dir/reports/11_eco_reroute_violations.rpt
  file delete $reroute_odb $reroute_report
  set failed [catch {
    exec env REROUTE_INPUT=$build_dir/11_eco.odb REROUTE_OUTPUT=$reroute_odb \
      REROUTE_VIOLATIONS=$build_dir/reports/11_eco_violations.rpt REROUTE_REPORT=$reroute_report \
      openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_reroute.tcl >@ stdout 2>@ stderr
  } message]
  set report [open $build_dir/reports/11_eco.rpt a]
  if {$failed || ![file exists $reroute_odb] || ![file exists $reroute_report]} {
    puts $report "Second routing pass: failed ($message); the first pass's database is kept"
    stage_log "eco: WARNING: the second routing pass failed: $message"
  } else {
    set left [regexp -all -line {^violation type:} [exec cat $reroute_report]]
    if {$left < $violations} {
      file rename -force $reroute_odb $build_dir/11_eco.odb
      extract_session $build_dir/11_eco.odb $output_spef
      puts $report "Second routing pass: $left violations left of $violations; its database is kept"
      set violations $left
    } else {
      puts $report "Second routing pass: $left violations left of $violations; the first pass's database is kept"
    }
  }
  close $report
}
if {$violations > 0} {
  stage_log "eco: WARNING: detailed routing left $violations new violations"
}

# Swap threshold voltages where setup is still short on the extracted wires.
# Routing the whole design again moved the slack of paths that the repair had
# met: the sixth clean-checkout run's database came out of it at -10.5 ps
# of setup at WC from a repair to +10 ps.
exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_vt.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_vt_apply.tcl >@ stdout 2>@ stderr

# Repair what setup the swaps leave with every move of the resizer, routing
# only the nets that the repair touches among the wires of the rest
# (flow/eco_post.tcl), in up to two rounds. A round whose routing leaves a
# violation, or whose result does not improve setup at WC or takes hold
# down, keeps the database as it was. On the routed ECO database of the ninth
# clean-checkout run after its swaps, one round took setup at WC from -10.4
# to -6.2 ps with 11 cells added and 27 resized, and hold stayed at +5.8 ps
# at WC and +2.1 ps at BC, since no other net was routed again.
set status_file $build_dir/reports/11_eco_post_status.txt
for {set round 1} {$round <= 2} {incr round} {
  file delete $status_file
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_post.tcl >@ stdout 2>@ stderr} message]} {
    set report [open $build_dir/reports/11_eco.rpt a]
    puts $report "Setup repair with incremental routing, round $round: the session failed ($message); the ECO database is kept"
    close $report
    stage_log "eco: WARNING: the setup repair with incremental routing failed in round $round: $message"
    break
  }
  if {![file exists $status_file]} { error "eco: the setup repair with incremental routing wrote no $status_file" }
  lassign [exec cat $status_file] status slack
  stage_log "eco: setup repair with incremental routing, round $round: $status, setup at WC $slack ps"
  if {$status ne "replaced" || $slack >= 0.0} break
}
