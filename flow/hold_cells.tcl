# yasawa_l2 hold cells

# Put delay cells in front of every register input that is short of hold,
# one cell a round, sized by what the pin still needs. Scan inputs carry no
# functional data and have 10 ns of setup in shift mode, so they take a cell
# whatever their setup slack, at scan_hold_margin. Any other input takes one
# only while its setup slack at WC covers the chosen cell's own delay at WC
# and hold_cell_setup_reserve besides; the inputs left over go to the
# resizer's hold repair after the setup repair, which keeps the setup margin.
# The data macros' inputs take them under the same rule: the macros need
# 50 ps of hold, and their clock pins sit up to 100 ps after the lane
# registers that feed them.
#
# This rule once asked for three times the need plus 10 ps, since the cells
# are about three times slower at SS than at FF. But a cell is chosen by the
# upper end of its 6 ps step, so an input 6.1 ps short took an HB2xp67 for
# 28.3 ps of setup slack, while an HB2xp67 takes 40 ps or more at WC. In the
# eighth clean-checkout run's global routing database, the acknowledgement
# queue's ahead[1] input read -35.4 ps of setup on placement estimates at WC
# behind an HB2xp67 of 40.9 ps, against +15.7 ps and no such cell in release
# 1.2's. The delays below are the largest read at WC into a register or macro
# input in the path reports of the seventh and eighth runs (HB1xp67 23.0 ps,
# HB2xp67 45.3 ps on average and 63.4 at most, HB4xp67 88.4 on average and
# 97.1 at most); HB3xp67, which no report showed, is taken between HB2xp67
# and HB4xp67.
set hold_cell_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_cell_step 6.0
set hold_cell_wc_delay {HB1xp67_ASAP7_75t_L 25.0 HB2xp67_ASAP7_75t_L 64.0 HB3xp67_ASAP7_75t_L 80.0 HB4xp67_ASAP7_75t_L 98.0}
set hold_cell_setup_reserve 15.0

unset_dont_use [get_lib_cells $hold_cell_cells]
estimate_parasitics -placement
set hold_cell_count 0
for {set round 1} {$round <= 8} {incr round} {
  set setup_slack {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    dict set setup_slack [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
  }
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    if {[string match */SI $name]} {
      set need [expr {$scan_hold_margin - [$path slack] * 1e12}]
      if {$need <= 0} continue
      set cell [lindex $hold_cell_cells [expr {min(3, int($need / $hold_cell_step))}]]
    } else {
      set need [expr {$hold_margin - [$path slack] * 1e12}]
      set cell [lindex $hold_cell_cells [expr {min(3, int($need / $hold_cell_step))}]]
      set cost [expr {[dict get $hold_cell_wc_delay $cell] + $hold_cell_setup_reserve}]
      if {![dict exists $setup_slack $name] || [dict get $setup_slack $name] < $cost} continue
    }
    lappend short [list $pin $cell]
  }
  if {![llength $short]} break
  foreach item $short {
    lassign $item pin cell
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -load_pins $pin -buffer_cell $cell -location $location -buffer_name hold_cell -net_name hold_cell_net
    incr hold_cell_count
  }
  estimate_parasitics -placement
  stage_log "grt: hold round $round, [llength $short] register inputs short of $hold_margin ps"
}
stage_log "grt: $hold_cell_count delay cells on register inputs"
