# yasawa_l2 early port registers

# Delay the clock input of every driver whose port registers are clocked more
# than early_target ps before the mean arrival at the slow corner. The clock
# gates of the request queue sit on the macro tree next to the north pins, and
# their registers arrive up to 74 ps before the mean.
# Five ps under the first target of 35 ps, for the same reason as the trunks' target.
set early_target 30.0
set early_buffer BUFx12_ASAP7_75t_L

proc early_drivers {mean ports} {
  global early_target
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set earliest {}
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $ports [string map {\\ ""} [$inst getName]]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set time [expr {[dict get $corners WC] * 1e12}]
    if {![dict exists $earliest $driver] || $time < [dict get $earliest $driver]} { dict set earliest $driver $time }
  }
  set early {}
  dict for {driver time} $earliest {
    if {$mean - $time > $early_target} { lappend early [list $driver [expr {$mean - $time}]] }
  }
  return $early
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "cts: [$inst getName] has no clock input"
}

set block [ord::get_db_block]
set early_ports [port_registers]
set early_count 0
for {set round 1} {$round <= 2} {incr round} {
  set clk_mean [mean_clock_arrival clk WC]
  set early [early_drivers $clk_mean $early_ports]
  if {![llength $early]} break
  foreach item $early {
    lassign $item driver gap
    set count [expr {max(1, int(round(($gap - $early_target / 2) / 20.0)))}]
    set input [clock_input $driver]
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr early_count
      set pin [get_pins [string map {\\ ""} [$driver getName]]/[[$input getMTerm] getName]]
      insert_buffer -buffer_cell $early_buffer -load_pins [list $pin] -location [list [um $x] [um $y]] \
        -buffer_name clkearly_$early_count -net_name clkearly_net_$early_count
    }
    stage_log [format "grt: %d delay buffers before %s, whose port registers were %.1f ps early" \
      $count [$driver getName] $gap]
  }
  estimate_parasitics -placement
}
