# yasawa_l2 setup repair on the ECO's routed database, by sizing where the
# resizer cannot buffer, with only the touched nets routed again
#
# The ECO's own rounds (flow/eco_post.tcl) stop when the resizer stops on the
# router's routes both with and without buffer removal; in the tenth
# clean-checkout run they stopped on RSZ-0074 before any move and left setup
# at WC at -10.0 ps. This stage starts from the ECO's database and extraction
# and, after the cfg_clk balance, macro clock, port register clock and hold
# steps below, runs up to two rounds of flow/eco_size_round.tcl, each in a
# session of its own, which also repairs by sizing alone when buffering
# stops. A slew repair with incremental routing comes last. A round replaces
# the database only if its routing leaves no violation and no open
# net, setup at WC improves, and hold at WC and BC stays at or above zero (or
# where it stood).

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
set_thread_count $threads

set work_odb $build_dir/12_eco_size_work.odb
set work_spef $build_dir/12_eco_size.spef
set report_file $build_dir/reports/12_eco_size.rpt
set status_file $build_dir/reports/12_eco_size_status.txt
file delete $work_odb $work_spef $report_file $status_file
file copy $build_dir/11_eco.odb $work_odb
file copy $build_dir/11_eco.spef $work_spef
set out [open $report_file w]
puts $out "Setup repair on the ECO's routed database (flow/eco_size.tcl)"
close $out

# Balance cfg_clk against clk now that the wires are routed (flow/eco_cfg_clock.tcl)
if {[catch {exec env ECO_SIZE_ODB=$work_odb ECO_SIZE_SPEF=$work_spef ECO_SIZE_REPORT=$report_file \
    openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_cfg_clock.tcl >@ stdout 2>@ stderr} message]} {
  set out [open $report_file a]
  puts $out "The cfg_clk balance step failed ($message); the database before it is kept"
  close $out
  stage_log "eco_size: WARNING: the cfg_clk balance step failed: $message"
  file copy -force $build_dir/11_eco.odb $work_odb
}
file copy -force $work_odb $build_dir/12_eco_size_balanced.odb

# Then a later capture clock at any data macro whose inputs are short, by
# slower-flavour swaps of its clock buffers (flow/eco_macro_clock.tcl). In the
# tenth clean-checkout run, two swaps on data macro 1's clock took setup at WC
# from -10.0 to +4.9 ps, hold staying at +7.1 / +2.3 ps at WC / BC.
if {[catch {exec env ECO_SIZE_ODB=$work_odb ECO_SIZE_SPEF=$work_spef ECO_SIZE_REPORT=$report_file \
    openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_macro_clock.tcl >@ stdout 2>@ stderr} message]} {
  set out [open $report_file a]
  puts $out "The macro clock step failed ($message); the database before it is kept"
  close $out
  stage_log "eco_size: WARNING: the macro clock step failed: $message"
  file copy -force $build_dir/12_eco_size_balanced.odb $work_odb
}

# Bring port registers clocked far from the mean back inside the port skew
# limit, by flavour swaps of the clock buffers above them (flow/eco_port_clock.tcl).
# In the twelfth clean-checkout run, the AXI4 master's r_id[2] was clocked
# 59.4 ps after the mean at SS, against 53.6 ps allowed.
file copy -force $work_odb $build_dir/12_eco_size_ports.odb
if {[catch {exec env ECO_SIZE_ODB=$work_odb ECO_SIZE_SPEF=$work_spef ECO_SIZE_REPORT=$report_file \
    openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_port_clock.tcl >@ stdout 2>@ stderr} message]} {
  set out [open $report_file a]
  puts $out "The port register clock step failed ($message); the database before it is kept"
  close $out
  stage_log "eco_size: WARNING: the port register clock step failed: $message"
  file copy -force $build_dir/12_eco_size_ports.odb $work_odb
}
file delete $build_dir/12_eco_size_ports.odb

# Repair the hold left on the request queue's north-edge inputs by delay cells
# on the mux inputs, where setup has room, routing only the new nets
# (flow/eco_hold.tcl). It runs after the clock swaps above, which move hold,
# and ahead of the setup rounds, which then see the delay cells' setup cost.
if {[catch {exec env ECO_SIZE_ODB=$work_odb ECO_SIZE_SPEF=$work_spef ECO_SIZE_REPORT=$report_file \
    openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_hold.tcl >@ stdout 2>@ stderr} message]} {
  set out [open $report_file a]
  puts $out "The hold repair by path pin failed ($message); the database before it is kept"
  close $out
  stage_log "eco_size: WARNING: the hold repair by path pin failed: $message"
}
file delete $work_odb.hold $work_odb.hold_reroute $work_spef.hold

for {set round 1} {$round <= 2} {incr round} {
  file delete $status_file
  set out [open $report_file a]
  puts $out ""
  puts $out "Round $round"
  close $out
  if {[catch {exec env ECO_SIZE_ODB=$work_odb ECO_SIZE_SPEF=$work_spef ECO_SIZE_REPORT=$report_file \
      ECO_SIZE_STATUS=$status_file openroad -no_init -no_splash -threads $threads -exit \
      $flow_dir/eco_size_round.tcl >@ stdout 2>@ stderr} message]} {
    set out [open $report_file a]
    puts $out "Round $round failed ($message); the database before it is kept"
    close $out
    stage_log "eco_size: WARNING: round $round failed: $message"
    break
  }
  if {![file exists $status_file]} { error "eco_size: round $round wrote no $status_file" }
  lassign [exec cat $status_file] status slack
  stage_log "eco_size: round $round: $status, setup at WC $slack ps"
  if {$status ne "replaced" || $slack >= 0.0} break
}
# Repair slew with margin on the final wires, routing only the changed nets (flow/eco_slew.tcl)
if {[catch {exec env ECO_SIZE_ODB=$work_odb ECO_SIZE_SPEF=$work_spef ECO_SIZE_REPORT=$report_file \
    openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_slew.tcl >@ stdout 2>@ stderr} message]} {
  set out [open $report_file a]
  puts $out "The slew repair failed ($message); the database before it is kept"
  close $out
  stage_log "eco_size: WARNING: the slew repair failed: $message"
}
file delete $work_odb.slew $work_spef.slew

file rename -force $work_odb $build_dir/12_eco_size.odb
stage_log "wrote $build_dir/12_eco_size.odb"
