# yasawa_l2 second routing pass of the ECO
#
# The ECO routes its changed nets with every other net held, and the router
# can leave a few shorts between a rerouted net and a held one, which it may
# not move (2 M2 shorts on the closure build). This pass, in a session of its
# own, reads the ECO's database, takes the wires off every net that a listed
# violation names, routes them globally and then in detail with all other
# nets held, and writes the result beside the input. The ECO keeps it only if
# every net is routed and fewer violations are left.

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

# Nets that the violations name, supplies aside
set names {}
foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $violations_file]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_reroute: the violations name $name, which is not a net" }
  if {![$net isSpecial]} { dict set names $name 1 }
}
if {![dict size $names]} { error "eco_reroute: no signal net in $violations_file" }
set count [unroute [dict keys $names]]
stage_log "eco_reroute: wires taken off $count of [dict size $names] nets named in the violations"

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
