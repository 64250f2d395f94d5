# yasawa_l2: delay the clock pins of data macros whose writes are short of setup
#
# The tree builder puts the 13 macro clock pins and the clock gates on a tree of
# its own and balances it against the register tree at the root only. In the
# second clean-checkout run it clocked data macro D2 about 120 ps before the
# registers' mean at WC, while the fill buffer register that starts its worst
# write path sat 118 ps after it: the setup miss into wd_in was clock skew, with
# more than 200 ps of setup slack left on the macro's reads. Each data macro's
# clock pin is therefore delayed by whole BUFx4 buffers at the pin, but no
# later than the registers' 95th percentile, which keeps the pin within the
# spread of the registers around it (the specification's clock target).
#
# A later macro clock also takes hold slack from its inputs at BC. A trial
# that weighed read against write setup alone (the record of the data macro
# clock delay) left 19 wd_in pins of D0, D3 and D4 with no setup room for the
# hold cells that the delay had made necessary, and hold at BC 7.3 ps short
# after the ECO. The hold that an input needs without the delay was repaired
# in every run so far, upstream of the pin where the short paths branch off;
# the hold that the delay adds is charged to the pin's own setup slack at the
# hold repair's rate, three times the hold (flow/hold_cells.tcl). The count is
# the one that keeps the largest smallest margin of the macro:
#   read side:  worst output setup slack at WC, less the added delay at WC
#   each input: setup slack at WC plus the added delay at WC, less three
#               times the hold below the flow's margin at BC that the added
#               delay at BC creates,
# with the delay of one buffer at each corner measured on the macro itself.

set macro_delay_buffer BUFx4_ASAP7_75t_L
# The hold repair's rule at global routing (flow/hold_cells.tcl)
set macro_hold_cost 3.0

# Arrival of a pin's clock at each corner, {WC ps BC ps}
proc macro_clock_arrival {pin_name} {
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {[get_full_name $pin] eq $pin_name} {
        return [dict map {corner time} $corners { expr {$time * 1e12} }]
      }
    }
  }
  error "no clock arrival at $pin_name"
}

# The macro's worst setup slack out of its outputs, and the setup slack at WC
# and hold slack of each input, in ps
proc macro_slacks {name} {
  set read 1e9
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[get_property $pin direction] eq "output"} {
      if {$setup ne "" && $setup ne "INF"} { set read [expr {min($read, $setup)}] }
    } elseif {[get_property $pin direction] eq "input"} {
      if {$setup eq "" || $setup eq "INF"} continue
      if {$hold eq "" || $hold eq "INF"} { set hold 1e9 }
      lappend inputs [list $setup $hold]
    }
  }
  return [list $read $inputs]
}

# The smallest margin of a macro with its clock later by wc at WC and bc at BC
proc macro_margin {slacks wc bc} {
  global macro_hold_cost hold_margin
  lassign $slacks read inputs
  set margin [expr {$read - $wc}]
  set write 1e9
  foreach item $inputs {
    lassign $item setup hold
    set added [expr {max(0.0, $hold_margin - $hold + $bc) - max(0.0, $hold_margin - $hold)}]
    set write [expr {min($write, $setup + $wc - $macro_hold_cost * $added)}]
  }
  return [list [expr {min($margin, $write)}] [expr {$read - $wc}] $write]
}

proc add_macro_delay {name count} {
  global macro_delay_count macro_delay_buffer
  set pin [get_pins $name/clk]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    incr macro_delay_count
    # insert_buffer appends a number to the names it is given
    set inst [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $macro_delay_buffer \
      -buffer_name macro_clk_delay -net_name macro_clk_delayed]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend names [$inst getName]
  }
  estimate_parasitics -placement
  return $names
}

# Take out a delay buffer that add_macro_delay put at a macro's clock pin
proc remove_macro_delay {macro buffer_name} {
  global macro_delay_count
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} { error "no delay buffer $buffer_name" }
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  set clock_pin [$macro findITerm clk]
  if {[$clock_pin getNet] ne $out_net} { error "$buffer_name does not drive [$macro getName]/clk" }
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  $clock_pin connect $in_net
  incr macro_delay_count -1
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
  set slacks [macro_slacks $name]
  lassign [macro_margin $slacks 0.0 0.0] margin_before read_before write_before
  # Measure one buffer at both corners
  set first [add_macro_delay $name 1]
  set now [macro_clock_arrival $clock_pin]
  set step_wc [expr {max([dict get $now WC] - [dict get $arrival WC], 1.0)}]
  set step_bc [expr {max([dict get $now BC] - [dict get $arrival BC], 0.0)}]
  # Whole buffers up to the registers' 95th percentile, to the nearest count
  set most [expr {max(0, min(20, int(floor(($late_limit - [dict get $arrival WC]) / $step_wc + 0.5))))}]
  set best 0
  set best_margin $margin_before
  for {set count 1} {$count <= $most} {incr count} {
    set margin [lindex [macro_margin $slacks [expr {$count * $step_wc}] [expr {$count * $step_bc}]] 0]
    if {$margin > $best_margin} {
      set best $count
      set best_margin $margin
    }
  }
  if {$best == 0} {
    remove_macro_delay $inst [lindex $first 0]
  } elseif {$best > 1} {
    add_macro_delay $name [expr {$best - 1}]
  }
  set now [macro_clock_arrival $clock_pin]
  lassign [macro_margin [macro_slacks $name] 0.0 0.0] margin_after read_after write_after
  stage_log [format "cts: macro %s: clock %.1f ps at WC, %.1f at BC; margin %.1f ps (read %.1f, inputs %.1f); one buffer %.1f ps at WC, %.1f at BC, at most %d; %d delay buffers, margin %.1f ps expected; clock %.1f ps at WC, %.1f at BC, margin %.1f ps (read %.1f, inputs %.1f)" \
    [string map {\\ ""} $name] [dict get $arrival WC] [dict get $arrival BC] $margin_before $read_before $write_before \
    $step_wc $step_bc $most $best $best_margin [dict get $now WC] [dict get $now BC] $margin_after $read_after $write_after]
}
stage_log [format "cts: %d delay buffers on data macro clock pins, registers' 95th percentile %.1f ps at WC" \
  $macro_delay_count $late_limit]
