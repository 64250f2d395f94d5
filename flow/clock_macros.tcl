# yasawa_l2: delay the clock pins of data macros whose writes are short of setup
#
# The tree builder puts the 13 macro clock pins and the clock gates on a tree of
# its own and balances it against the register tree at the root only. In the
# second clean-checkout run it clocked data macro D2 about 120 ps before the
# registers' mean at WC, while the fill buffer register that starts its worst
# write path sat 118 ps after it: the setup miss into wd_in was clock skew, with
# more than 200 ps of setup slack left on the macro's reads. Each data macro's
# clock pin is therefore delayed towards the arrival at which its read and its
# write setup slack at WC are equal, but no later than the registers' 95th
# percentile, which keeps the pin within the spread of the registers around it
# (the specification's clock target). Buffers are added to the nearest whole
# count, so a pin can end up to half a buffer's delay (about 20 ps) past that
# arrival. Hold at the macro inputs is repaired later, as before.

set macro_delay_buffer BUFx4_ASAP7_75t_L
set macro_delay_min_ps 10.0

# Arrival of a pin's clock at WC in ps
proc macro_clock_arrival {pin_name} {
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {[get_full_name $pin] eq $pin_name} { return [expr {[dict get $corners WC] * 1e12}] }
    }
  }
  error "no clock arrival at $pin_name"
}

# Worst setup slack at WC into the macro's inputs and out of its outputs, in ps
proc macro_side_slacks {name} {
  set write 1e9
  set read 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {[get_property $pin direction] eq "input"} {
      set write [expr {min($write, $slack)}]
    } elseif {[get_property $pin direction] eq "output"} {
      set read [expr {min($read, $slack)}]
    }
  }
  return [list $write $read]
}

proc add_macro_delay {name count} {
  global macro_delay_count macro_delay_buffer
  set pin [get_pins $name/clk]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    incr macro_delay_count
    # insert_buffer appends a number to the names it is given
    set inst [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $macro_delay_buffer \
      -buffer_name macro_clk_delay -net_name macro_clk_delayed]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

set macro_delay_count 0
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend registers [expr {[dict get $corners WC] * 1e12}]
}
set registers [lsort -real $registers]
set late_limit [lindex $registers [expr {int(0.95 * [llength $registers])}]]
foreach inst [data_macros] {
  set name [$inst getName]
  set clock_pin "[string map {\\ ""} $name]/clk"
  set arrival [macro_clock_arrival $clock_pin]
  lassign [macro_side_slacks $name] write read
  set want [expr {min(($read - $write) / 2.0, $late_limit - $arrival)}]
  set before_count $macro_delay_count
  if {$want >= $macro_delay_min_ps} {
    # Measure one buffer, add the rest at once, then trim by single buffers
    set target [expr {$arrival + $want}]
    add_macro_delay $name 1
    set now [macro_clock_arrival $clock_pin]
    set step [expr {max($now - $arrival, 1.0)}]
    set more [expr {int(floor(($target - $now) / $step + 0.5))}]
    if {$more > 0} { add_macro_delay $name [expr {min($more, 20)}] }
    set now [macro_clock_arrival $clock_pin]
  } else {
    set now $arrival
  }
  lassign [macro_side_slacks $name] write_now read_now
  stage_log [format "cts: macro %s: clock %.1f ps at WC, write setup %.1f ps, read setup %.1f ps; %d delay buffers; clock %.1f ps, write %.1f ps, read %.1f ps" \
    [string map {\\ ""} $name] $arrival $write $read [expr {$macro_delay_count - $before_count}] $now $write_now $read_now]
}
stage_log [format "cts: %d delay buffers on data macro clock pins, registers' 95th percentile %.1f ps at WC" \
  $macro_delay_count $late_limit]
