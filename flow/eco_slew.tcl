# yasawa_l2 slew repair on the routed database

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $::env(ECO_SIZE_ODB)
set spef $::env(ECO_SIZE_SPEF)
set report_file $::env(ECO_SIZE_REPORT)
set post_odb $odb_file.slew
set post_spef $spef.slew
file delete $post_odb $post_spef

# The ECO's own slew repair (flow/eco.tcl) is followed by a full detailed
# route, which in the twelfth clean-checkout run left the scan enable net of
# the fill-buffer clock gates 2.6 ps over the 320 ps limit. Repair again here
# with the same 10% margin, on this database's own extraction, and route only
# the nets that change, so that every other wire keeps the slew read here.
set slew_margin 10

proc append_report {lines} {
  set out [open $::report_file a]
  puts $out ""
  foreach line $lines { puts $out $line }
  close $out
}
proc worst_slew_slack {} { return [sta::max_slew_check_slack] }

stage_log "eco_slew: reading $odb_file and $spef"
read_db $odb_file
set ::clock_tree_built 1
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route globally, since the resizer reads the router's routes
global_route -congestion_iterations 50 -allow_congestion
read_parasitics $spef
set slacks_before [corner_slacks]
log_slacks "before the slew repair" $slacks_before

# Free scan_en and test_mode for the repair and the slew figures. Held at 0 by
# the functional SDC, their nets are constant and repair_design passes them
# over, while sign-off still reads their slew.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_before [worst_slew_slack]
set count_before [sta::max_slew_violation_count]
stage_log [format "eco_slew: worst slew slack %.1f ps, %d pins over the limit" $slew_before $count_before]

# Note every instance and the pins of every net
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

# Keep the delay and hold cells as they are
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} { lappend delay_cells [string map {\\ ""} [$inst getName]] }
}
set_dont_touch [get_cells $delay_cells]

# Repair slew with margin
global_route -start_incremental
set stop ""
stage_log "eco_slew: repairing design rules with a slew margin of $slew_margin%"
if {[catch {repair_design -slew_margin $slew_margin} message]} {
  set stop $message
  stage_log "eco_slew: the design rule repair stopped: $message"
}
unset_dont_touch [get_cells $delay_cells]

# Remove cells that a stopped resizer left unconnected
foreach inst [$block getInsts] {
  set signals 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr signals
    if {[$iterm getNet] ne "NULL"} { set connected 1; break }
  }
  if {$signals && !$connected} {
    stage_log "eco_slew: removing [$inst getName], which the stopped resizer left unconnected"
    odb::dbInst_destroy $inst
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

# Count the changes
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
if {!$added && !$resized && !$removed} {
  append_report [list [format "Slew repair (flow/eco_slew.tcl): margin %d%%, worst slew slack %.1f ps; the resizer changed no cell" \
    $slew_margin $slew_before]]
  stage_log "eco_slew: the resizer changed no cell"
  exit
}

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
set unrouted [unroute [dict keys $touched]]
stage_log "eco_slew: $added cells added, $resized resized, $removed removed; wires taken off $unrouted of [dict size $touched] touched nets"
global_route -end_incremental -allow_congestion
global_connect

# Route the touched nets among the wires of the rest
set route_failed [catch {
  detailed_route -output_drc $build_dir/reports/12_eco_slew_violations.rpt -or_seed 42 -verbose 1
} message]
set violations [expr {$route_failed ? -1 : [detailed_route_num_drvs]}]
set routed [expr {!$route_failed && [design_is_routed -verbose]}]
if {$route_failed} { stage_log "eco_slew: detailed routing stopped: $message" }
stage_log "eco_slew: $violations violations after routing, all nets routed: $routed"

set lines [list "Slew repair (flow/eco_slew.tcl): margin $slew_margin%, $added cells added, $resized resized, $removed removed, [dict size $touched] nets routed again"]
if {$stop ne ""} { lappend lines "  the resizer stopped: $stop" }
if {$route_failed || $violations != 0 || !$routed} {
  lappend lines "  routing left $violations violations (all nets routed: $routed); the database before it is kept"
  append_report $lines
  exit
}

# Time the result on its own extraction
write_db $post_odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $post_spef
read_parasitics $post_spef
set slew_after [worst_slew_slack]
set count_after [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slacks_after [corner_slacks]
log_slacks "after the slew repair" $slacks_after
stage_log [format "eco_slew: worst slew slack %.1f ps, %d pins over the limit" $slew_after $count_after]
lappend lines [format "  worst slew slack %.1f ps before, %.1f ps after; %d pins over the limit before, %d after" \
  $slew_before $slew_after $count_before $count_after]
lappend lines [format "%-7s %-7s %10s %10s %10s %10s" Corner Stage "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {WC BC} {
  foreach {stage slacks} [list before $slacks_before after $slacks_after] {
    lappend lines [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner $stage {*}[dict get $slacks $corner]]
  }
}

# Keep the result only if slew improves and no worst slack falls
set better [expr {$slew_after > $slew_before}]
foreach corner {WC BC} {
  lassign [dict get $slacks_before $corner] setup_wns - hold_wns -
  lassign [dict get $slacks_after $corner] setup_now - hold_now -
  if {$setup_now < $setup_wns || $hold_now < $hold_wns} { set better 0 }
}
if {$better} {
  file rename -force $post_odb $odb_file
  file rename -force $post_spef $spef
  lappend lines "  the result replaces the database"
} else {
  lappend lines "  the result does not improve slew or takes slack down; the database before it is kept"
}
append_report $lines
