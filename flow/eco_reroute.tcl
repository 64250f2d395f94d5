# yasawa_l2 ECO second routing pass

source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set input_odb $::env(REROUTE_INPUT)
set output_odb $::env(REROUTE_OUTPUT)
set violations_file $::env(REROUTE_VIOLATIONS)
set report_file $::env(REROUTE_REPORT)

read_db $input_odb
load_timing
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Take the wires off the nets that the violations name
# The first pass may leave shorts between a rerouted net and a held one, which
# it may not move, so both nets are routed again here with the rest held.
set names {}
foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $violations_file]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_reroute: the violations name $name, which is not a net" }
  if {![$net isSpecial]} { dict set names $name 1 }
}
if {![dict size $names]} { error "eco_reroute: no signal net in $violations_file" }
set count [unroute [dict keys $names]]
stage_log "eco_reroute: wires taken off $count of [dict size $names] nets named in the violations"

# Route them with every other net held
global_route -congestion_iterations 50 -allow_congestion
set held [hold_routed_nets]
set failed [catch {
  detailed_route -output_drc $report_file -or_seed 42 -verbose 1 -droute_end_iter 16
} message]
release_held_nets $held
if {$failed} { error "eco_reroute: detailed routing failed: $message" }
set violations [detailed_route_num_drvs]
if {![design_is_routed -verbose]} { error "eco_reroute: some nets are not routed" }
write_db $output_odb
stage_log "eco_reroute: $violations violations left, wrote $output_odb"
