# yasawa_l2 timing ECO on the routed database

# Keep the thread count of the command line, which settings.tcl would override
set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
set_thread_count $threads
set input_odb $build_dir/10_drt.odb
file mkdir $build_dir/reports

set setup_margin 5.0
# Routing took up to 12 ps of setup from hold cells that met 5 ps on placement estimates
set hold_setup_margin 20.0
set hold_margin 5.0
set route_iterations 8
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Count the violations that detailed routing left in the input
set input_violations_file $build_dir/reports/10_drt_violations.rpt
if {![file exists $input_violations_file]} { error "eco: $input_violations_file is missing" }
set input_violations [regexp -all -line {^violation type:} [exec cat $input_violations_file]]

# Extract the routed wires in a session of their own. Extraction rewrites every
# wire it reads and drops the detailed router's patches, so it never runs on
# the database that is edited and written.
set input_spef $build_dir/11_eco_input.spef
file delete $input_spef
stage_log "eco: extracting $input_odb"
exec openroad -no_init -no_splash -threads $threads << [join [list \
  [list read_db $input_odb] \
  [list read_liberty [lindex $::env(WC_LIB_FILES) 0]] \
  [list source $::env(SET_RC_TCL)] \
  [list define_process_corner -ext_model_index 0 X] \
  [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
  [list write_spef $input_spef]] \n] >@ stdout 2>@ stderr
if {![file exists $input_spef]} { error "eco: extraction wrote no $input_spef" }

# Read the design, and time it on the extracted wires
stage_log "eco: reading $input_odb"
read_db $input_odb
set ::clock_tree_built 1
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Estimate from placement first, so that the resizer estimates the nets it
# changes from placement. Left to the global router, which holds no usable
# routes for a detail-routed database, it stops with RSZ-0074.
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {WC BC} { read_spef -corner $corner $spef }
  # Read the constraints again, so the port budgets count from the extracted clock arrivals
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

proc corner_slacks {} {
  set slacks {}
  foreach corner {WC BC} {
    dict set slacks $corner [list \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $slacks
}

proc log_slacks {label slacks} {
  dict for {corner values} $slacks {
    stage_log [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner {*}$values]
  }
}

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

# Repair setup at WC, then hold at both corners without giving setup back.
# Keep the setup margin small: at 20 ps the resizer took up moves that build
# their trees from the global router's routes, and stopped with RSZ-0074.
global_route -start_incremental
stage_log "eco: repairing setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
stage_log "eco: repairing hold"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin

# Endpoints short of the hold margin at either corner
proc hold_misses {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  return $names
}

# Put a delay cell in front of each pin that is still short of hold.
# repair_timing leaves the request queue's payload inputs, which share one input
# buffer for all eight entries. A cell is only placed where setup has room for
# the largest one at WC, and is stepped down until its setup slack is kept.
set delay_count 0
for {set round 1} {$round <= 4} {incr round} {
  set inserted {}
  foreach name [hold_misses $hold_margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < $hold_setup_margin + 60.0} continue
    set need [expr {$hold_margin - [get_property $pin slack_min]}]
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
set cell_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
proc unroute {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
  }
  return $count
}
unroute [dict keys $touched]
global_route -end_incremental -congestion_report_file $build_dir/reports/11_eco_congestion.rpt
global_connect
stage_log "eco: [dict size $touched] nets touched"

# Hold every routed net as special wiring while the touched nets are routed.
# The router then works on the unrouted nets alone, where it would otherwise
# rip up and route the whole die again (over half an hour on 4 threads). It
# reads no regular wire of a special net and destroys it on writing, so each
# wire is detached and kept, and the net gets its shapes as special boxes,
# which the router keeps clear of. Its global route is kept aside, since the
# router stops with DRT-0218 on the global route of a special net, and the
# stored access points are cleared, since it stops with DRT-0300 on writing
# back a held pin's. The held nets keep no global route or access point.
# A net with M1 or V1 shapes over a new, moved or resized cell is not held but
# routed again, because the router could not clear it otherwise.
proc hold_routed_nets {cell_boxes} {
  set bin 2000
  set bins {}
  foreach box $cell_boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend bins $bx,$by $box }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set crossing 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set shapes {}
    set crosses 0
    $paths begin $wire
    while {!$crosses && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend shapes [list $via $x $y]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {$layer ne "M1"} continue
        set x1 [$shape xMin]; set y1 [$shape yMin]; set x2 [$shape xMax]; set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bin}]} {!$crosses && $bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {!$crosses && $by <= $y2 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach box [dict get $bins $bx,$by] {
              lassign $box bx1 by1 bx2 by2
              if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { set crosses 1; break }
            }
          }
        }
        if {$crosses} break
      }
    }
    if {$crosses} {
      odb::dbWire_destroy $wire
      incr crossing
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes { odb::dbSBox_create $special {*}$item NONE }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set ::held_guides([$net getName]) $guides
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }
  stage_log "eco: [llength $held] nets held, $crossing crossing a changed cell to be routed again"
  return $held
}

# Give a net that was held its global route back, to route it again
proc restore_guides {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] || ![info exists ::held_guides($name)]} return
  foreach item $::held_guides($name) {
    lassign $item layer via_layer x1 y1 x2 y2 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

proc release_held_nets {held} {
  foreach item $held {
    lassign $item net wire
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
    $net clearSpecial
  }
}

# Route the touched nets. DRT-1231 (a pin without access point) can stop the
# router, and a held net can leave a violation that the router cannot clear:
# take the wires off the nets that either names and run again.
set violations_file $build_dir/reports/11_eco_violations.rpt
set named_nets 0
for {set attempt 1} {1} {incr attempt} {
  set held [hold_routed_nets $cell_boxes]
  set to_route 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr to_route }
  }
  if {$attempt == 1} { set first_to_route $to_route }
  stage_log "eco: detailed routing of $to_route nets, attempt $attempt"
  file delete $violations_file
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $violations_file -or_seed 42 -verbose 1 -droute_end_iter $route_iterations
  } message]
  set route_log [utl::teeStringEnd]
  release_held_nets $held
  set blocked {}
  if {$failed} {
    if {![string match *DRT-1231* $route_log]} { error "eco: detailed routing failed: $message" }
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
      foreach word [regexp -all -inline {[^\s,'"]+} $line] {
        set word [string trimright $word .]
        if {[$block findNet $word] ne "NULL"} {
          dict set blocked $word 1
        } elseif {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL"} continue
          set iterm [$inst findITerm $pin_name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set blocked [[$iterm getNet] getName] 1 }
        }
      }
    }
    if {![dict size $blocked]} { error "eco: DRT-1231 names no net: $message" }
  } elseif {[detailed_route_num_drvs] > 0 && [file exists $violations_file]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} [exec cat $violations_file]] { dict set blocked $name 1 }
  }
  if {![dict size $blocked] || $attempt >= 3} {
    if {$failed} { error "eco: detailed routing failed: $message" }
    break
  }
  foreach name [dict keys $blocked] { restore_guides $name }
  incr named_nets [dict size $blocked]
  stage_log "eco: [dict size $blocked] nets named by the router, [unroute [dict keys $blocked]] wires removed"
}
# The router checks the nets it routes against everything, and the held nets
# not against each other, so its count is that of new violations
set violations [detailed_route_num_drvs]
stage_log "eco: $violations new violations, $input_violations in the input"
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
puts $report "Nets routed again: $first_to_route, and $named_nets named by the router after that"
puts $report "Endpoints short of hold by the margin before routing: [llength $hold_left]"
foreach name $hold_left { puts $report "  $name" }
puts $report "Detailed routing violations: $violations new, $input_violations in the input"
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/11_eco_setup.rpt
foreach corner {WC BC} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $build_dir/reports/11_eco_hold_$corner.rpt
}
if {$violations > 0} {
  stage_log "eco: WARNING: detailed routing left $violations new violations, listed in 11_eco_violations.rpt"
}
