# Hold slack at FF, estimated or extracted

# Write every endpoint within 60 ps of failing hold at BC, from global-route
# estimates (MODE=grt, SPREAD_ODB is the global-routed database) or from the
# sign-off run's extraction (MODE=ext, SPREAD_ODB is the routed database).
source [file dirname [info script]]/../flow/common.tcl
set_thread_count 2
read_db $::env(SPREAD_ODB)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
if {$::env(MODE) eq "grt"} {
  source $::env(FASTROUTE_TCL)
  estimate_parasitics -global_routing
} else {
  read_spef -corner BC $::env(SPEF_DIR)/FF.spef
  read_spef -corner WC $::env(SPEF_DIR)/SS.spef
}

set out [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -corner BC -group_path_count 20000 -endpoint_path_count 1 -slack_max 60] {
  puts $out "[get_full_name [$path pin]] [format %.2f [expr {[$path slack] * 1e12}]]"
  incr count
}
close $out
if {$count == 0} { error "hold_spread: no endpoint within 60 ps" }
puts "hold_spread: $count endpoints written to $::env(OUT)"
