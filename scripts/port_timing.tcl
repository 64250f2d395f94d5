# yasawa_l2 port timing

set project [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set odb_file $::env(PORT_ODB)
set parasitics_dir $::env(PORT_PARASITICS)
set corner $::env(PORT_CORNER)
set spef $parasitics_dir/$corner.spef
if {![file exists $spef]} { puts "port_timing: FAIL: $spef is missing"; exit 1 }
source $build_dir/orfs_vars.tcl
source $::env(PLATFORM_TCL)

# Read one corner's views, as the sign-off run does
set libraries $::env([dict get {SS WC_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_LIB_FILES} $corner])
foreach lib $::env(WC_LIB_FILES) {
  if {[string match fakeram* [file tail $lib]] && $lib ni $libraries} { lappend libraries $lib }
}
foreach lib $libraries { read_liberty $lib }
read_db $odb_file
read_sdc $project/constraints/func.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
read_spef $spef
# The port budgets count from the mean clock arrival, which the SDC reads
# when it is sourced: read it again now that the wires are in
read_sdc $project/constraints/func.sdc

# Report the worst port paths of each edge against the SDC's budgets
set groups {
  north {^(req_|rsp_|inv_)}
  south {^m_axi_}
  west {^(s_axil_|irq)}
}
proc slack_ps {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} { return "-" }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}
foreach {edge pattern} $groups {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp $pattern [get_full_name $port]] && [sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[regexp $pattern [get_full_name $port]]} { lappend outputs $port }
  }
  if {![llength $inputs] || ![llength $outputs]} { puts "port_timing: FAIL: no inputs or outputs on the $edge edge"; exit 1 }
  puts [format "port_timing: %s %-5s inputs  %3d: setup %7s ps, hold %7s ps" $corner $edge [llength $inputs] \
    [slack_ps max -from $inputs] [slack_ps min -from $inputs]]
  puts [format "port_timing: %s %-5s outputs %3d: setup %7s ps, hold %7s ps" $corner $edge [llength $outputs] \
    [slack_ps max -to $outputs] [slack_ps min -to $outputs]]
}
