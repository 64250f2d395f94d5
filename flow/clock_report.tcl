# yasawa_l2 clock tree figures

# Registers on port paths: reached from a data input, or reaching an output,
# through logic only
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getSigType] in {POWER GROUND}} continue
      if {[regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|slice_id|scan_en|test_mode)(\[|$)} [$bterm getName]]} continue
      if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != ($direction eq "OUTPUT")} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
          dict set found [string map {\\ ""} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
          if {[$other isOutputSignal] == ($direction eq "INPUT")} { lappend queue [$other getNet] }
        }
      }
    }
  }
  return $found
}

# Register arrivals of each clock at each corner, the port registers' spread
# from the mean, and the worst clock-pin slew
proc report_clock_figures {file} {
  set report [open $file w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set ports [port_registers]
  dict for {clock pins} $latencies {
    foreach corner {WC BC} {
      set all {}
      set port {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend all $time
        if {[dict exists $ports [string map {\\ ""} [get_full_name [$pin instance]]]]} { lappend port $time }
      }
      if {![llength $all]} continue
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set sorted [lsort -real $all]
      set worst 0.0
      foreach time $port { set worst [expr {max($worst, abs($time - $mean))}] }
      puts $report [format "%s at %s: %d registers, mean %.1f ps, min %.1f, 5%% %.1f, 95%% %.1f, max %.1f; %d port registers within %.1f ps of the mean" \
        $clock $corner [llength $all] $mean [lindex $sorted 0] [lindex $sorted [expr {int(0.05 * [llength $sorted])}]] \
        [lindex $sorted [expr {int(0.95 * [llength $sorted])}]] [lindex $sorted end] [llength $port] $worst]
    }
  }
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend slews [get_property $pin slew_max]
  }
  set slews [lsort -real $slews]
  puts $report [format "clock-pin slew at WC: max %.1f ps, 95%% %.1f ps" [lindex $slews end] \
    [lindex $slews [expr {int(0.95 * [llength $slews])}]]]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock]} continue
      set times {}
      foreach corner {WC BC} { lappend times [format "%s %.1f ps" $corner [expr {[dict get $corners $corner] * 1e12}]] }
      puts $report [format "%s macro %s: %s" $clock [string map {\\ ""} [$inst getName]] [join $times ", "]]
    }
  }
  close $report
}
