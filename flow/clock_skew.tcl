# yasawa_l2 useful skew at the leaves of the register tree
#
# Sourced by the global routing stage after flow/clock_early.tcl, on
# placement estimates at WC, before the hold cells. Both steps below delay a
# leaf driver's clock input by whole BUFx12 buffers, about 20 ps each at WC,
# placed on the driver, and each is bounded by the setup slack of the paths
# that the leaf's registers launch, so that no path is given less than
# skew_margin ps by the delay.
#
# The fourth clean-checkout run missed setup at SS by 27.1 ps. Its 125 missing
# endpoints sit on 24 leaves: inv_ready into the arbiter's inv_credit (leaf
# 123), the invalidation queue and the acknowledgement queue (leaves 156 to
# 160 and 174 to 177), and the data scheduler's fill_pending and the fill
# buffers' buffer_busy into the arbiter's issue_line and issue_set (leaves 74
# to 81). Those leaves clock their registers 40 to 50 ps before the mean on
# the extracted wires, while the paths that the same registers launch had
# 100 ps of setup slack or more.
#
# Step 1. Port registers. The input budgets count from the mean arrival, so
# every picosecond that a port register is clocked early comes off its input
# path. flow/clock_early.tcl delays only leaves more than 30 ps early, which
# left leaf 123 (28.4 ps early on these estimates, 48 ps on the extracted
# wires) alone. Here a leaf more than skew_port_target ps early takes the
# buffers that bring it to the mean, as far as its launch slack allows.
# Delaying every such leaf without that bound (a trial on the fourth run's
# clock tree database) took setup at global routing from -22.3 to -38.5 ps:
# the AXI read ID registers, which launch into the data macros, went later.
#
# Step 2. Register paths. A leaf whose registers capture paths short of
# skew_margin ps takes the buffers that would give them that margin, at most
# skew_max_buffers, as far as its launch slack allows. The leaves are taken
# from the worst capture slack up, and each is timed again after the leaves
# before it have moved.
#
# On the fourth run's clock tree database, timed on placement estimates at WC
# after this file, setup TNS went from -822.2 ps to -133.4 ps and the worst
# slack stayed at -21.0 ps; hold TNS at BC before the hold cells went from
# -104.2 to -107.9 ns.

set skew_port_target 10.0
set skew_margin 15.0
set skew_buffer_ps 20.0
set skew_max_buffers 3

# Registers clocked by a leaf driver, not counting clock gates
proc skew_registers {driver} {
  set found {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
      lappend found [string map {\\ ""} [$inst getName]]
    }
  }
  return $found
}

# A new buffer sits on its driver, so its output net has next to no wire,
# and the timer reads it without new parasitics until the end of each step.

# Worst setup slack at the given pins of a leaf's registers, in ps
proc skew_slack {driver pin_names} {
  set worst 1e9
  foreach name [skew_registers $driver] {
    foreach pin_name $pin_names {
      set pin [get_pins -quiet $name/$pin_name]
      if {$pin eq ""} continue
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}
proc launch_slack {driver} { return [skew_slack $driver {Q QN}] }
proc capture_slack {driver} { return [skew_slack $driver {D}] }

set skew_count 0
proc add_skew_buffers {driver count} {
  global skew_count early_buffer
  set input [clock_input $driver]
  lassign [$driver getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    incr skew_count
    set pin [get_pins [string map {\\ ""} [$driver getName]]/[[$input getMTerm] getName]]
    insert_buffer -buffer_cell $early_buffer -load_pins [list $pin] -location [list [um $x] [um $y]] \
      -buffer_name clkskew_$skew_count -net_name clkskew_net_$skew_count
  }
}

# Step 1: port registers
set early_target $skew_port_target
set port_buffers 0
set clk_mean [mean_clock_arrival clk WC]
foreach item [early_drivers $clk_mean $early_ports] {
  lassign $item driver gap
  set want [expr {int(round(($gap - $skew_port_target / 2) / $skew_buffer_ps))}]
  set launch [launch_slack $driver]
  set room [expr {int(floor(($launch - $skew_margin) / $skew_buffer_ps))}]
  set count [expr {min($want, $room)}]
  if {$count < 1} continue
  add_skew_buffers $driver $count
  incr port_buffers $count
  stage_log [format "grt: %d skew buffers before %s, whose port registers were %.1f ps early; launch slack %.1f ps" \
    $count [$driver getName] $gap $launch]
}

estimate_parasitics -placement

# Step 2: register paths
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { dict set leaf_drivers [$iterm getInst] 1 } }
}
set short {}
foreach driver [dict keys $leaf_drivers] {
  set capture [capture_slack $driver]
  if {$capture < $skew_margin} { lappend short [list $driver $capture] }
}
set path_buffers 0
foreach item [lsort -real -index 1 $short] {
  set driver [lindex $item 0]
  set capture [capture_slack $driver]
  set launch [launch_slack $driver]
  set want [expr {int(ceil(($skew_margin - $capture) / $skew_buffer_ps))}]
  set room [expr {int(floor(($launch - $skew_margin) / $skew_buffer_ps))}]
  set count [expr {min($want, $room, $skew_max_buffers)}]
  if {$count < 1} continue
  add_skew_buffers $driver $count
  incr path_buffers $count
  stage_log [format "grt: %d skew buffers before %s: capture slack %.1f to %.1f ps, launch slack %.1f to %.1f ps" \
    $count [$driver getName] $capture [capture_slack $driver] $launch [launch_slack $driver]]
}
estimate_parasitics -placement
stage_log [format "grt: %d skew buffers for port registers, %d for register paths on %d leaves short of %.0f ps; setup at WC on placement estimates: WNS %.1f ps, TNS %.1f ps" \
  $port_buffers $path_buffers [llength $short] $skew_margin [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]]
