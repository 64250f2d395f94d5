# yasawa_l2 one round of setup repair on the routed database, routed incrementally
#
# Run by flow/eco_size.tcl on ECO_SIZE_ODB and ECO_SIZE_SPEF, which it
# replaces when the round improves them; ECO_SIZE_REPORT and ECO_SIZE_STATUS
# name its report and status file. It differs from the ECO's own round
# (flow/eco_post.tcl) in one step: when the resizer stops on the router's
# routes with buffering too, it repairs by sizing alone.
#
# The ECO routes the whole design again, which moves every path, and its
# threshold-voltage swaps need no new wire but cannot buffer or resize. This
# session repairs what setup is left on the extracted wires with every move
# of the resizer, legalizes the new and resized cells with every other cell
# locked, takes the wires off the nets it touched alone, and routes those
# nets among the wires of the rest. The result replaces the database only
# if routing leaves no violation and no open net, setup at WC improves, and
# hold at either corner does not fall below zero or below where it stood.

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $::env(ECO_SIZE_ODB)
set spef $::env(ECO_SIZE_SPEF)
set post_odb $odb_file.round
set post_spef $spef.round
set setup_margin 10.0
set report_file $::env(ECO_SIZE_REPORT)
set status_file $::env(ECO_SIZE_STATUS)
file delete $post_odb $post_spef $status_file
# flow/eco_size.tcl reads this file to decide whether to run another round:
# "met", "replaced" or "kept", and the setup slack at WC in ps
proc write_status {status slack} {
  set out [open $::status_file w]
  puts $out [format "%s %.1f" $status $slack]
  close $out
}

stage_log "eco_size: reading $odb_file and $spef"
read_db $odb_file
set ::clock_tree_built 1
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route globally, since the resizer reads the router's routes
global_route -congestion_iterations 50 -allow_congestion
read_parasitics $spef
set slacks_before [corner_slacks]
log_slacks "before" $slacks_before
proc worst_hold {} { return [expr {min([sta::worst_slack -min -corner WC], [sta::worst_slack -min -corner BC])}] }
set hold_before [worst_hold]
set setup_before [sta::worst_slack -max -corner WC]

proc append_report {lines} {
  set out [open $::report_file a]
  puts $out ""
  foreach line $lines { puts $out $line }
  close $out
}
if {$setup_before >= 0.0} {
  append_report [list [format "Setup repair with incremental routing: not run, setup at WC is %.1f ps" $setup_before]]
  stage_log "eco_size: setup is met, nothing to do"
  write_status met $setup_before
  exit
}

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

# Keep the delay and hold cells as they are: a buffer removal would give up
# their hold delay
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} { lappend delay_cells [string map {\\ ""} [$inst getName]] }
}
set_dont_touch [get_cells $delay_cells]

global_route -start_incremental
set stops {}
stage_log "eco_size: repairing setup with a margin of $setup_margin ps"
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
  lappend stops "setup: $message"
  stage_log "eco_size: the setup repair stopped: $message; repairing again without buffer removal"
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal} message]} {
    lappend stops "setup without buffer removal: $message"
    stage_log "eco_size: the setup repair stopped: $message; repairing by sizing alone"
    # The tenth clean-checkout run's round stopped on RSZ-0074 in both forms
    # above before any move, and so changed nothing
    if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
        -skip_buffering -skip_gate_cloning} message]} {
      lappend stops "setup by sizing: $message"
      stage_log "eco_size: the setup repair by sizing stopped: $message"
    }
  }
}
unset_dont_touch [get_cells $delay_cells]
set orphans 0
foreach inst [$block getInsts] {
  set signals 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr signals
    if {[$iterm getNet] ne "NULL"} { set connected 1; break }
  }
  if {$signals && !$connected} {
    stage_log "eco_size: removing [$inst getName], which the stopped resizer left unconnected"
    odb::dbInst_destroy $inst
    incr orphans
  }
}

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

# Take the wires off the nets whose pins were added, removed, resized or moved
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
if {!$added && !$resized && !$removed} {
  append_report [list "Setup repair with incremental routing: the resizer changed no cell; the database is kept"]
  stage_log "eco_size: the resizer changed no cell"
  write_status kept $setup_before
  exit
}
set unrouted [unroute [dict keys $touched]]
stage_log "eco_size: $added cells added, $resized resized, $removed removed; wires taken off $unrouted of [dict size $touched] touched nets"
global_route -end_incremental -allow_congestion
global_connect

# Route the touched nets among the wires of the rest
set route_failed [catch {
  detailed_route -output_drc $build_dir/reports/12_eco_size_violations.rpt -or_seed 42 -verbose 1
} message]
set violations [expr {$route_failed ? -1 : [detailed_route_num_drvs]}]
set routed [expr {!$route_failed && [design_is_routed -verbose]}]
if {$route_failed} { stage_log "eco_size: detailed routing stopped: $message" }
stage_log "eco_size: $violations violations after routing, all nets routed: $routed"

set lines [list "Setup repair with incremental routing: margin $setup_margin ps, $added cells added, $resized resized, $removed removed, [dict size $touched] nets routed again"]
foreach stop $stops { lappend lines "  resizer stopped in the $stop" }
if {$route_failed || $violations != 0 || !$routed} {
  lappend lines "  routing left $violations violations (all nets routed: $routed); the ECO database is kept"
  append_report $lines
  write_status kept $setup_before
  exit
}
write_db $post_odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $post_spef
read_parasitics $post_spef
set slacks_after [corner_slacks]
log_slacks "after" $slacks_after
set setup_after [sta::worst_slack -max -corner WC]
set hold_after [worst_hold]
lappend lines [format "%-7s %-7s %10s %10s %10s %10s" Corner Stage "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {WC BC} {
  foreach {stage slacks} [list before $slacks_before after $slacks_after] {
    lappend lines [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner $stage {*}[dict get $slacks $corner]]
  }
}
if {$setup_after > $setup_before && $hold_after >= min(0.0, $hold_before - 0.05)} {
  file rename -force $post_odb $odb_file
  file rename -force $post_spef $spef
  lappend lines "  the result replaces the ECO database"
  write_status replaced $setup_after
  report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $build_dir/reports/12_eco_size_setup.rpt
} else {
  lappend lines "  the result does not improve setup or takes hold down; the ECO database is kept"
  write_status kept $setup_before
}
append_report $lines
