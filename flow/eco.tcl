# yasawa_l2 timing ECO on the routed database

source [file dirname [info script]]/common.tcl
stage_log "eco: reading $build_dir/10_drt.odb"
read_db $build_dir/10_drt.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Extracted wires of the routed database, for both corners
foreach corner {WC BC} { read_spef -corner $corner $build_dir/10_drt.spef }

proc timing_line {label} {
  set text $label
  foreach corner {WC BC} {
    append text [format "; %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $text
}
set before [timing_line "extracted, before the ECO"]
stage_log "eco: $before"

# Note each instance and each net's pins, to find what the repair touches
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
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wired [$net getName] [net_pins $net]
}

# Repair setup at SS, then hold at every corner without giving setup back
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
global_route -start_incremental
stage_log "eco: repairing setup"
repair_timing -setup -setup_margin 5 -repair_tns 100
stage_log "eco: repairing hold"
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins were added, removed, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} { dict set touched $name 1 }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rewired }
}
stage_log "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $build_dir/reports/11_eco_congestion.rpt
global_connect

# Route the touched nets again
stage_log "eco: detailed routing"
detailed_route -output_drc $build_dir/reports/11_eco_violations.rpt -or_seed 42 -verbose 1
stage_log "eco: [detailed_route_num_drvs] violations left"
if {![design_is_routed]} { error "eco: some nets are not routed" }

set report [open $build_dir/reports/11_eco.rpt w]
puts $report $before
puts $report "nets touched: [dict size $touched]"
close $report
write_stage 11_eco
