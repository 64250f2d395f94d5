# yasawa_l2 hold repair by path pin

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $::env(ECO_SIZE_ODB)
set spef $::env(ECO_SIZE_SPEF)
set report_file $::env(ECO_SIZE_REPORT)
set post_odb $odb_file.hold
set post_spef $spef.hold
file delete $post_odb $post_spef

# The ECO (flow/eco.tcl) puts delay cells only at the D pin. In the
# clean-checkout run of 67e5303 it passed over 22 request queue and arbiter
# registers whose D pins keep only 72 to 81 ps of setup at WC, which the
# enable path takes, and sign-off read hold 11.9 ps short at FF on
# req_addr[30]. Put the cell on the hold path at the pin nearest the endpoint
# whose setup slack covers the margin and the cell's own delay, which for
# these is the data input of the enable mux.
set hold_margin 15.0
set hold_setup_margin 20.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc append_report {lines} {
  set out [open $::report_file a]
  puts $out ""
  foreach line $lines { puts $out $line }
  close $out
}
proc worst_hold {} { return [expr {min([sta::worst_slack -min -corner WC], [sta::worst_slack -min -corner BC])}] }

stage_log "eco_hold: reading $odb_file and $spef"
read_db $odb_file
set ::clock_tree_built 1
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route globally, since the buffer insertion reads the router's routes
global_route -congestion_iterations 50 -allow_congestion
read_parasitics $spef
set slacks_before [corner_slacks]
log_slacks "before the hold repair" $slacks_before
set hold_before [worst_hold]
set setup_before [sta::worst_slack -max -corner WC]

# Endpoints short of the margin, scan inputs by their own
proc hold_misses {} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin] {
    set name [get_full_name [get_property $end endpoint]]
    set margin [expr {[string match */SI $name] ? $::scan_eco_hold_margin : $::hold_margin}]
    set need [expr {$margin - [$end slack] * 1e12}]
    if {$need > 0.0} { lappend ends [list $name $need $end] }
  }
  return $ends
}
set misses_before [hold_misses]
stage_log "eco_hold: [llength $misses_before] endpoints short of the hold margin"
if {![llength $misses_before]} {
  append_report [list [format "Hold repair by path pin (flow/eco_hold.tcl): not run, no endpoint short of the %.0f ps margin" $hold_margin]]
  exit
}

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

# Take each delay cell's setup cost as the median of its arcs at WC among
# the cells that the ECO placed
unset_dont_use [get_lib_cells [lmap cell $delay_cells { string cat */ $cell }]]
set costs {}
foreach cell $delay_cells {
  set delays {}
  foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
    set name [get_full_name $inst]
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
      lappend delays [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
  }
  set cost [expr {[llength $delays] ? [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]] : 1e9}]
  dict set costs $cell $cost
  stage_log [format "eco_hold: %s, %d placed, costs %.1f ps at WC" $cell [llength $delays] $cost]
}

# Pick a pin for each endpoint short of hold: walk back from the endpoint to
# the first input pin with setup room for the cell. Read every path's pins
# before any other timing query, since a query can free the paths found, and
# make every pick before any insertion.
proc pick_pins {} {
  set walks {}
  foreach miss [hold_misses] {
    lassign $miss name need end
    set pins {}
    foreach point [lrange [get_property $end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} { lappend pins [get_full_name $pin] }
    }
    lappend walks [list $name $need [lreverse $pins]]
  }
  set picks {}
  set used {}
  foreach walk $walks {
    lassign $walk name need pins
    set cell [lindex $::delay_cells [expr {min(3, int($need / 6.0))}]]
    set room [expr {$::hold_setup_margin + [dict get $::costs $cell]}]
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
      if {[dict exists $used $pin_name]} break
      if {[get_property $pin slack_max] >= $room} {
        dict set used $pin_name 1
        lappend picks [list $pin_name $cell $name $need]
        break
      }
    }
  }
  return $picks
}

# Insert the delay cells
global_route -start_incremental
set inserted_count 0
set placements {}
for {set round 1} {$round <= 3} {incr round} {
  set picks [pick_pins]
  if {![llength $picks]} break
  set inserted {}
  foreach pick $picks {
    lassign $pick pin_name cell name need
    set pin [get_pins $pin_name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_path_hold \
      -net_name eco_path_hold_net -location $location]
    lappend inserted [get_full_name $buffer]
    lappend placements [format "    %s at %s for %s, %.1f ps short" $cell $pin_name $name $need]
  }

  # Step each new cell down until its setup slack keeps the margin
  foreach name $inserted {
    set index [lsearch $delay_cells [get_property [get_cells $name] ref_name]]
    while {$index > 0 && [get_property [get_pins $name/Y] slack_max] < $hold_setup_margin} {
      incr index -1
      replace_cell $name [lindex $delay_cells $index]
    }
  }
  incr inserted_count [llength $inserted]
  stage_log "eco_hold: round $round, [llength $inserted] delay cells"
}
set misses_after [hold_misses]
stage_log "eco_hold: $inserted_count delay cells placed, [llength $misses_after] endpoints still short of the margin"

# Legalize new cells only, with every other cell locked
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

# Take the wires off the nets whose pins were added or moved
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
stage_log "eco_hold: wires taken off $unrouted of [dict size $touched] touched nets"
global_route -end_incremental -allow_congestion
global_connect

# Route the touched nets among the wires of the rest. The router can stop
# with DRT-1231 on the pin of an untouched net beside a new cell, once it
# rips that net up. Take the wires off that net too and route again.
set access_nets {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $build_dir/reports/12_eco_hold_violations.rpt -or_seed 42 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} break
  stage_log "eco_hold: detailed routing stopped: $message"
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name pin_name]} break
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} break
  set net_name [[$iterm getNet] getName]
  lappend access_nets $net_name
  unroute [list $net_name]
  stage_log "eco_hold: wires taken off $net_name, whose pin $inst_name/$pin_name lost its access point"
}
set violations [expr {$route_failed ? -1 : [detailed_route_num_drvs]}]
set routed [expr {!$route_failed && [design_is_routed -verbose]}]
stage_log "eco_hold: $violations violations after routing, all nets routed: $routed"

# The first pass cannot move the wires of the routed nets that the new ones
# short against. In the first trial it ended with 106 violations around the
# north-edge input buffers. Route the nets that the violations name again in
# a session of its own with the rest held (flow/eco_reroute.tcl), and time
# its database on its own extraction read into this session, whose netlist
# and placement are the same.
set first_violations $violations
set reroute_odb ""
if {!$route_failed && $violations > 0} {
  write_db $post_odb
  set reroute_odb $odb_file.hold_reroute
  set reroute_report $build_dir/reports/12_eco_hold_reroute_violations.rpt
  file delete $reroute_odb $reroute_report
  set failed [catch {
    exec env REROUTE_INPUT=$post_odb REROUTE_OUTPUT=$reroute_odb \
      REROUTE_VIOLATIONS=$build_dir/reports/12_eco_hold_violations.rpt REROUTE_REPORT=$reroute_report \
      openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_reroute.tcl >@ stdout 2>@ stderr
  } message]
  if {$failed || ![file exists $reroute_odb] || ![file exists $reroute_report]} {
    stage_log "eco_hold: the second routing pass failed: $message"
  } else {
    set violations [regexp -all -line {^violation type:} [exec cat $reroute_report]]
  }
  stage_log "eco_hold: $violations violations after the second routing pass"
}

set lines [list [format "Hold repair by path pin (flow/eco_hold.tcl): margin %.0f ps, %d endpoints short before, %d after insertion; %d delay cells, %d nets routed again" \
  $hold_margin [llength $misses_before] [llength $misses_after] $inserted_count [dict size $touched]]]
lappend lines {*}$placements
if {[llength $access_nets]} { lappend lines "  routed again for a lost pin access point: [join $access_nets {, }]" }
if {$reroute_odb ne ""} { lappend lines "  second routing pass: $violations violations left of $first_violations" }
if {$route_failed || $violations != 0 || !$routed} {
  lappend lines "  routing left $violations violations (all nets routed: $routed); the database before it is kept"
  append_report $lines
  exit
}

# Time the result on its own extraction
if {$reroute_odb eq ""} {
  write_db $post_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $post_spef
} else {
  file rename -force $reroute_odb $post_odb
  exec openroad -no_init -no_splash -threads $threads << [join [list \
    [list read_db $post_odb] \
    [list read_liberty [lindex $::env(WC_LIB_FILES) 0]] \
    [list source $::env(SET_RC_TCL)] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $post_spef]] \n] >@ stdout 2>@ stderr
}
read_parasitics $post_spef
set slacks_after [corner_slacks]
log_slacks "after the hold repair" $slacks_after
set hold_after [worst_hold]
set setup_after [sta::worst_slack -max -corner WC]
lappend lines [format "%-7s %-7s %10s %10s %10s %10s" Corner Stage "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {WC BC} {
  foreach {stage slacks} [list before $slacks_before after $slacks_after] {
    lappend lines [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner $stage {*}[dict get $slacks $corner]]
  }
}

# Keep the result only if hold improves and setup at WC holds its place
if {$hold_after > $hold_before && $setup_after >= min(0.0, $setup_before)} {
  file rename -force $post_odb $odb_file
  file rename -force $post_spef $spef
  lappend lines "  the result replaces the database"
} else {
  lappend lines "  the result does not improve hold or takes setup down; the database before it is kept"
}
append_report $lines
