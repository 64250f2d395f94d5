# yasawa_l2 port register clock balance

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/clock_report.tcl
set_thread_count $threads
set odb_file $::env(ECO_SIZE_ODB)
set spef $::env(ECO_SIZE_SPEF)
set report_file $::env(ECO_SIZE_REPORT)

# Sign-off holds each port register to 5% of its clock's period from the
# mean arrival at every corner. Aim 5 ps inside that. On the twelfth
# clean-checkout run the flow's WC arrivals matched sign-off's SS to 0.1 ps.
set port_skew_share 0.05
set port_skew_margin 5.0
# Swap only buffers whose cone holds at most this many registers, so that a
# swap moves the outlier and a few neighbours rather than a branch of the tree
set cone_limit 40

stage_log "eco_port_clock: reading $odb_file and $spef"
read_db $odb_file
set ::clock_tree_built 1
load_timing
set block [ord::get_db_block]
read_parasitics $spef

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed_before [routed_nets]

proc design_slacks {} {
  return [list [sta::worst_slack -max -corner WC] [sta::worst_slack -min -corner WC] [sta::worst_slack -min -corner BC]]
}
proc flavour_step {master faster} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
  set steps [expr {$faster ? {R L L SL} : {SL L L R}}]
  if {![dict exists $steps $flavour]} { return "" }
  set name "$stem[dict get $steps $flavour]"
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}
proc swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} { error "eco_port_clock: cannot swap [$inst getName] to $master_name" }
}

# Offset of every port register from its clock's mean, as {clock WC BC} in ps
set ports [port_registers]
proc port_offsets {} {
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {WC BC} {
      set times {}
      dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
      set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    dict for {pin corners} $pins {
      set name [string map {\\ ""} [get_full_name [$pin instance]]]
      if {![dict exists $::ports $name]} continue
      dict set offsets $name [list $clock [expr {([dict get $corners WC] - $mean(WC)) * 1e12}] \
        [expr {([dict get $corners BC] - $mean(BC)) * 1e12}]]
    }
  }
  return $offsets
}
proc offset_of {offsets name} {
  lassign [dict get $offsets $name] clock wc bc
  return [expr {max(abs($wc), abs($bc))}]
}

# Targets by clock
set targets {}
foreach clock {clk cfg_clk} {
  set period [expr {[get_property [get_clocks $clock] period]}]
  dict set targets $clock [expr {$port_skew_share * $period - $port_skew_margin}]
}

# Registers and macros below a clock buffer, through buffers, inverters and clock gates
proc clock_cone {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set below [$load getInst]
      set master [$below getMaster]
      if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        lappend sinks {*}[clock_cone $below]
      } else {
        lappend sinks [string map {\\ ""} [$below getName]]
      }
    }
  }
  return $sinks
}

# Clock buffers from a register back, while their cones stay small
proc clock_chain {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    foreach candidate [[ord::get_db_block] getInsts] {
      if {[string map {\\ ""} [$candidate getName]] eq $name} { set inst $candidate; break }
    }
  }
  set chain {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
      continue
    }
    if {![string match BUF* $master] || [llength [clock_cone $driver]] > $::cone_limit} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

set offsets [port_offsets]
lassign [design_slacks] setup_wc hold_wc hold_bc
set outliers {}
dict for {name value} $offsets {
  set clock [lindex $value 0]
  if {[offset_of $offsets $name] > [dict get $targets $clock]} { lappend outliers [list $name [offset_of $offsets $name]] }
}
set first [format "%d port registers, %d beyond %.1f ps (clk) of the mean; setup %.1f ps at WC, hold %.1f / %.1f ps at WC / BC" \
  [dict size $offsets] [llength $outliers] [dict get $targets clk] $setup_wc $hold_wc $hold_bc]
stage_log "eco_port_clock: $first"

# Move each outlier toward the mean, worst first, one buffer at a time
set lines {}
set swaps 0
set tried {}
foreach item [lsort -real -decreasing -index 1 $outliers] {
  set name [lindex $item 0]
  lassign [dict get $offsets $name] clock wc bc
  set target [dict get $targets $clock]
  if {[offset_of $offsets $name] <= $target} continue
  set chain [clock_chain $name]
  if {[llength $chain] && [dict exists $tried [lindex $chain 0]]} continue
  if {[llength $chain]} { dict set tried [lindex $chain 0] 1 }
  set line [format "%s (%s): %.1f / %.1f ps from the mean at WC / BC, %d clock buffers with up to %d registers" \
    $name $clock $wc $bc [llength $chain] $cone_limit]
  set kept {}
  set stop ""
  foreach pass {1 2} {
    foreach buffer $chain {
      if {[offset_of $offsets $name] <= $target} break
      set faster [expr {[lindex [dict get $offsets $name] 1] > 0.0}]
      set old [[$buffer getMaster] getName]
      set new [flavour_step $old $faster]
      if {$new eq ""} continue
      set cone [clock_cone $buffer]
      swap $buffer $new
      set next [port_offsets]
      lassign [design_slacks] setup hold_w hold_b
      # No other port register below the buffer may leave the target, or move further out
      set ok [expr {[offset_of $next $name] < [offset_of $offsets $name] && $setup >= $setup_wc
        && $hold_w >= $hold_wc && $hold_b >= $hold_bc}]
      foreach other $cone {
        if {!$ok} break
        if {$other eq $name || ![dict exists $offsets $other] || ![dict exists $next $other]} continue
        set limit [dict get $targets [lindex [dict get $next $other] 0]]
        if {[offset_of $next $other] > max($limit, [offset_of $offsets $other])} { set ok 0 }
      }
      if {$ok} {
        lappend kept "[$buffer getName] $old to $new"
        set offsets $next
        lassign [list $setup $hold_w $hold_b] setup_wc hold_wc hold_bc
        incr swaps
      } else {
        swap $buffer $old
        set stop [format "%s to %s refused: setup %.1f ps, hold %.1f / %.1f ps" [$buffer getName] $new $setup $hold_w $hold_b]
      }
    }
  }
  lassign [dict get $offsets $name] - wc bc
  append line [format "; %d swapped, now %.1f / %.1f ps%s" [llength $kept] $wc $bc [expr {$stop eq "" ? "" : "; last $stop"}]]
  stage_log "eco_port_clock: $line"
  lappend lines $line
  foreach swap $kept { lappend lines "    $swap" }
}

# Check that no wire changed
set routed_after [routed_nets]
if {$routed_after != $routed_before} {
  error "eco_port_clock: $routed_before nets had wires before the swaps, $routed_after after"
}

set worst {}
foreach clock {clk cfg_clk} { dict set worst $clock 0.0 }
dict for {name value} $offsets {
  set clock [lindex $value 0]
  dict set worst $clock [expr {max([dict get $worst $clock], [offset_of $offsets $name])}]
}
set last [format "%d swaps; worst port register offset %.1f ps (clk), %.1f ps (cfg_clk); setup %.1f ps at WC, hold %.1f / %.1f ps at WC / BC" \
  $swaps [dict get $worst clk] [dict get $worst cfg_clk] $setup_wc $hold_wc $hold_bc]
stage_log "eco_port_clock: $last"
if {$swaps} { write_db $odb_file }
set out [open $report_file a]
puts $out ""
puts $out "Port register clock balance (flow/eco_port_clock.tcl), $routed_after nets routed before and after"
puts $out "  $first"
foreach line $lines { puts $out "  $line" }
puts $out "  $last"
close $out
