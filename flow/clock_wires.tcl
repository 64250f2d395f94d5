# yasawa_l2 long clock wires

# Where a net of the tree has more than clock_wire_slew ps of slew at a load,
# buffer every load over max_clock_wire um from the driver, with one buffer
# halfway for each group of such loads, and repeat on the new nets. Obstruction handling moves branch
# buffers off the macros, and a branch then ends up to 90 um from its leaf
# buffers, with 160 ps of slew and 60 ps of extra delay.
set clock_wire_slew 50.0
set max_clock_wire 25.0
set clock_wire_group 20.0
set clock_wire_buffer BUFx12_ASAP7_75t_L

proc split_by_span {loads span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([um $width] <= $span && [um $height] <= $span)} { return [list $loads] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] [split_by_span [lrange $sorted $half end] $span]]
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set wire_buffers 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set long_nets {}
  foreach net [$block getNets] {
    if {![regexp {^(clknet|delaynet|clkwire_net)_} [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [iterm_xy $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_xy $iterm] x y
      if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $max_clock_wire} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} continue
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $clock_wire_slew} { lappend long_nets [list $net $driver_x $driver_y $far] }
  }

  if {![llength $long_nets]} break
  foreach item $long_nets {
    lassign $item net driver_x driver_y far
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]]] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    foreach group [split_by_span $far $clock_wire_group] {
      set pins {}
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 0]
        if {![dict exists $sta_pins $iterm]} { error "cts: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        lappend pins [dict get $sta_pins $iterm]
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [um [expr {($driver_x + $x / [llength $group]) / 2}]]
      set y [um [expr {($driver_y + $y / [llength $group]) / 2}]]
      incr wire_buffers
      insert_buffer -buffer_cell $clock_wire_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name clkwire_$wire_buffers -net_name clkwire_net_$wire_buffers
    }
  }
  stage_log "cts: pass $pass, [llength $long_nets] clock nets with loads over $max_clock_wire um away"
  estimate_parasitics -placement
}
stage_log "cts: $wire_buffers buffers on long clock wires"
