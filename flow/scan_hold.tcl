# yasawa_l2 scan input hold

# Put delay cells in front of every scan input (SI) that is short of hold,
# one cell a round, sized by what the pin still needs. Chains are stitched by
# location across subtrees of the clock, so a flop's QN often reaches the next
# SI 60 to 150 ps before a late capture clock; the resizer took over half an
# hour on these 6,660 pins without finishing. SI paths carry no functional
# data and have 10 ns of setup in shift mode, so the cells cost no setup.
set scan_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_hold_step 6.0

unset_dont_use [get_lib_cells $scan_hold_cells]
estimate_parasitics -placement
set scan_hold_count 0
for {set round 1} {$round <= 8} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [$path pin]
    if {![string match */SI [get_full_name $pin]]} continue
    lappend short [list $pin [expr {$hold_margin - [$path slack] * 1e12}]]
  }
  if {![llength $short]} break
  foreach item $short {
    lassign $item pin need
    set cell [lindex $scan_hold_cells [expr {min(3, int($need / $scan_hold_step))}]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -load_pins $pin -buffer_cell $cell -location $location -buffer_name scan_hold -net_name scan_hold_net
    incr scan_hold_count
  }
  estimate_parasitics -placement
  stage_log "grt: scan hold round $round, [llength $short] scan inputs short of $hold_margin ps"
}
stage_log "grt: $scan_hold_count delay cells on scan inputs"
