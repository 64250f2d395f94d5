# yasawa_l2: worst setup and hold slack at WC into each macro's inputs and out
# of its outputs, on placement parasitics (or a SPEF given in TRIAL_SPEF).
# Used for the run record "Data macro clock delay".
# Environment: BUILD_DIR (holds orfs_vars.tcl), FUNC_SDC, FLOW_HOME, TRIAL_ODB.
# Run: openroad -no_init -threads 4 -exit scripts/macro_slack.tcl
set threads [ord::thread_count]
source [file dirname [file normalize [info script]]]/../flow/common.tcl
set_thread_count $threads
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
load_timing
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TRIAL_SPEF)]} {
  foreach corner {WC BC} { read_spef -corner $corner $::env(TRIAL_SPEF) }
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
foreach inst [concat [data_macros] [tag_macros] [sharer_macros]] {
  set name [$inst getName]
  set ins {}
  set outs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend ins $pin } elseif {[get_property $pin direction] eq "output"} { lappend outs $pin }
  }
  set write 1e9; set write_pin ""
  foreach pin $ins {
    set slack [get_property $pin slack_max]
    if {$slack < $write} { set write $slack; set write_pin [get_full_name $pin] }
  }
  set read 1e9; set read_pin ""
  foreach pin $outs {
    set slack [get_property $pin slack_max]
    if {$slack < $read} { set read $slack; set read_pin [get_full_name $pin] }
  }
  set hold 1e9
  foreach pin $ins { set hold [expr {min($hold, [get_property $pin slack_min])}] }
  puts [format "macro %-32s write setup %7.1f (%s)  read setup %7.1f (%s)  input hold %7.1f" $name \
    $write [lindex [split $write_pin /] end] $read [lindex [split $read_pin /] end] $hold]
}
