# yasawa_l2 trunks to late corners

# Give each group of late leaf buffers of the register tree a trunk of its own
# from the clk pin, with a repeater every trunk_step um, and delay the trunk
# at its start until the group's port registers meet the mean arrival at the
# slow corner. The H-tree keeps its branch buffers in the channels, so the far
# corners of the north and south strips hang on long branches and clock their
# port registers up to 110 ps after the mean.
# A register behind a clock gate hangs on the gate's own small tree, so a late
# gate is moved onto a trunk as a leaf buffer is. The clean-checkout run's
# fill buffer register at 65.8 ps from the mean at SS sat two buffers below a
# gate copy that the builder had put behind a balancing delay buffer.
# The target leaves 5 ps under the 35 ps at which the closure build's
# sign-off run, with extracted wires at SS, read 55 ps against its 53.6 limit.
set trunk_target 30.0
set trunk_step 40.0
set trunk_group_span 60.0
set trunk_buffer BUFx12_ASAP7_75t_L

# Clock input and output pins of a leaf buffer or a clock gate copy
proc leaf_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return {CLK GCLK} }
  return {A Y}
}

# The leaf buffer of the register tree or the clock gate above a register's
# clock pin, through at most three buffers of a gate's tree; "" if neither
proc trunk_leaf {driver} {
  for {set level 0} {$level < 4} {incr level} {
    if {[string match clkbuf_leaf_* [$driver getName]]} { return $driver }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    if {![string match clkbuf_* [$driver getName]]} { return "" }
    set next ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
    }
    if {$next eq ""} { return "" }
    set driver $next
  }
  return ""
}

# Worst port register arrival at WC below each leaf buffer of the register
# tree and each clock gate
proc late_leaves {mean} {
  global trunk_target trunk_ports
  set ports $trunk_ports
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set worst {}
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $ports [string map {\\ ""} [$inst getName]]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} continue
    set driver [trunk_leaf $driver]
    if {$driver eq ""} continue
    set time [expr {[dict get $corners WC] * 1e12}]
    if {![dict exists $worst $driver] || $time > [dict get $worst $driver]} { dict set worst $driver $time }
  }
  set late {}
  dict for {leaf time} $worst {
    if {$time - $mean > $trunk_target} {
      lassign [$leaf getLocation] x y
      lappend late [list $leaf $x $y $time]
    }
  }
  return $late
}

proc group_worst {group} {
  global trunk_ports
  set ports $trunk_ports
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set leaves {}
  foreach item $group { dict set leaves [[lindex $item 0] getName] 1 }
  set worst -1e9
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $ports [string map {\\ ""} [$inst getName]]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set leaf [trunk_leaf $driver]
    if {$leaf eq "" || ![dict exists $leaves [$leaf getName]]} continue
    set worst [expr {max($worst, [dict get $corners WC] * 1e12)}]
  }
  if {$worst < -1e8} { error "clock_trunk: no port register found below the group's leaves" }
  return $worst
}

# Split a group into groups whose leaves have about the same delay from
# their clock input to their latest port register. One trunk delay serves a
# whole group, so a gate with two buffer levels below it and a leaf buffer
# on one trunk differ by that delay: the first such trunk clocked the leaf's
# port registers 63.6 ps before the mean at WC.
set trunk_delay_spread 15.0
proc split_by_delay {group} {
  global trunk_delay_spread
  set items {}
  foreach item $group {
    set leaf [lindex $item 0]
    set input [get_pins [$leaf getName]/[lindex [leaf_pins $leaf] 0]]
    lappend items [list [expr {[lindex $item 3] - [get_property $input arrival_max_rise]}] $item]
  }
  set groups {}
  set current {}
  set first 0.0
  foreach pair [lsort -real -index 0 $items] {
    lassign $pair below item
    if {[llength $current] && $below - $first > $trunk_delay_spread} {
      lappend groups $current
      set current {}
    }
    if {![llength $current]} { set first $below }
    lappend current $item
  }
  lappend groups $current
  return $groups
}

proc trunk_buffer_at {name input_net x y} {
  global trunk_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Latest clock arrival at the inputs of a group's leaf buffers
proc group_input_arrival {group} {
  set latest -1e9
  foreach item $group {
    set leaf [lindex $item 0]
    set pin [get_pins [$leaf getName]/[lindex [leaf_pins $leaf] 0]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Put count delay buffers at the start of the current trunk, in place of
# those it has
proc set_trunk_delays {first count} {
  upvar delay_insts delay_insts root root root_x root_x root_y root_y trunk_count trunk_count
  set block [ord::get_db_block]
  set input [$first findITerm A]
  $input disconnect
  foreach inst $delay_insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set delay_insts {}
  set net $root
  for {set i 1} {$i <= $count} {incr i} {
    set inst [trunk_buffer_at "clktrunk_${trunk_count}_delay_$i" $net $root_x $root_y]
    lappend delay_insts $inst
    set net [[$inst findITerm Y] getNet]
  }
  $input connect $net
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_x [expr {[um [$core xMin]] + 2.0}]
set root_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set clk_mean [mean_clock_arrival clk WC]
set trunk_ports [port_registers]
set late [late_leaves $clk_mean]
stage_log [format "cts: %d leaf buffers clock port registers more than %.0f ps after the mean of %.1f ps" \
  [llength $late] $trunk_target $clk_mean]
set trunk_count 0
set groups {}
foreach group [split_by_span $late $trunk_group_span] { lappend groups {*}[split_by_delay $group] }
foreach group $groups {
  incr trunk_count
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [um [lindex $item 1]]}]
    set y [expr {$y + [um [lindex $item 2]]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]

  # Repeaters up from the pin along the west band, then across to the group
  set points {}
  set length [expr {abs($y - $root_y) + abs($x - $root_x)}]
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index 1} {$index <= $steps} {incr index} {
    set along [expr {$length * $index / $steps}]
    if {$along <= abs($y - $root_y)} {
      lappend points [list $root_x [expr {$root_y + ($y > $root_y ? $along : -$along)}]]
    } else {
      set across [expr {$along - abs($y - $root_y)}]
      lappend points [list [expr {$root_x + ($x > $root_x ? $across : -$across)}] $y]
    }
  }
  set net $root
  set number 0
  foreach point $points {
    incr number
    set net [[[trunk_buffer_at "clktrunk_${trunk_count}_$number" $net {*}$point] findITerm Y] getNet]
  }
  foreach item $group {
    set leaf [lindex $item 0]
    set input [$leaf findITerm [lindex [leaf_pins $leaf] 0]]
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement

  # Delay the trunk at its start until the group meets the mean, starting
  # from about 25 ps a buffer and then from what each change measured. The
  # registers are timed once; later changes are read at the leaf inputs.
  set first [$block findInst "clktrunk_${trunk_count}_1"]
  set delay_insts {}
  set delays 0
  set step 25.0
  set worst [group_worst $group]
  set input_arrival [group_input_arrival $group]
  stage_log [format "cts: trunk %d without delay buffers: port registers %.1f ps from the mean" \
    $trunk_count [expr {$worst - $clk_mean}]]
  for {set round 0} {$round < 4 && abs($worst - $clk_mean) > 10.0} {incr round} {
    set change [expr {int(round(($clk_mean - $worst) / $step))}]
    if {$change == 0 || $delays + $change < 0} break
    set_trunk_delays $first [expr {$delays + $change}]
    set arrival [group_input_arrival $group]
    set measured [expr {$worst + $arrival - $input_arrival}]
    stage_log [format "cts: trunk %d with %d delay buffers: port registers %.1f ps from the mean" \
      $trunk_count [expr {$delays + $change}] [expr {$measured - $clk_mean}]]
    if {abs($measured - $worst) > 5.0} { set step [expr {max(10.0, ($measured - $worst) / $change)}] }
    incr delays $change
    set worst $measured
    set input_arrival $arrival
  }
  stage_log [format "cts: trunk %d to %d leaf buffers at (%.0f, %.0f), %d repeaters and %d delay buffers, port registers %.1f ps from the mean" \
    $trunk_count [llength $group] $x $y [llength $points] $delays [expr {$worst - $clk_mean}]]
}
