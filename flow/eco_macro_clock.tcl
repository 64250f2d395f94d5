# yasawa_l2 later capture clock at a data macro whose inputs miss setup, by
# slower-flavour swaps of the buffers that clock that macro alone
#
# Run by flow/eco_size.tcl on ECO_SIZE_ODB and ECO_SIZE_SPEF before its rounds.
# flow/clock_macros.tcl gives each data macro a chain of delay buffers, bounded
# by hold at the macro's inputs. When setup at a data macro's inputs is still
# short on the routed database while the paths that the macro launches and the
# hold at its inputs have room, the buffers that clock that macro alone (from
# its clock pin back to the first buffer that also clocks anything but data
# macros) are swapped to a slower flavour (SL to L, L to R), one at a time from
# the macro back. The
# flavours differ only in their implant layers, so no wire changes. A swap is
# kept only while the macro's input setup improves, the paths it launches keep
# launch_margin ps at WC, and its input hold keeps hold_margin ps at WC and BC,
# and the same holds at every other data macro that the buffer clocks, none of
# which may lose input setup below zero.
# In the tenth clean-checkout run, data macro 1's inputs were 10.0 ps short at WC
# (the write data from the scheduler's fill_pending[25], behind a wire of about
# 57 ps that the resizer could not buffer on the routed database), while the
# paths that it launches had 151.9 ps and its input hold 15.3 ps at BC.

set threads [ord::thread_count]
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_route.tcl
set_thread_count $threads
set odb_file $::env(ECO_SIZE_ODB)
set spef $::env(ECO_SIZE_SPEF)
set report_file $::env(ECO_SIZE_REPORT)
set launch_margin 20.0
set hold_margin 5.0

stage_log "eco_macro_clock: reading $odb_file and $spef"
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

proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc worst {args} {
  set path [find_timing_paths {*}$args -group_path_count 1]
  if {$path eq ""} { return 1e6 }
  return [ps [$path slack]]
}
# Worst slacks of one macro: input setup at WC, launch setup at WC, input hold at WC and BC
proc macro_slacks {macro} {
  return [list [worst -to $macro -path_delay max -corner WC] [worst -from $macro -path_delay max -corner WC] \
    [worst -to $macro -path_delay min -corner WC] [worst -to $macro -path_delay min -corner BC]]
}
proc vt_slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return "$stem[dict get {SL L L R} $flavour]"
  }
  return ""
}
proc swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} { error "eco_macro_clock: cannot swap [$inst getName] to $master_name" }
}

# The data macros that a clock buffer drives through buffers alone, or an
# empty list if it also drives anything else
proc macro_cone {buffer} {
  set macros {}
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::data_master && [[$iterm getMTerm] getName] eq "clk"} {
      lappend macros $inst
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set below [macro_cone $inst]
      if {![llength $below]} { return {} }
      lappend macros {*}$below
    } else {
      return {}
    }
  }
  return $macros
}
proc sta_cell {inst} { return [get_cells [string map {\\ {}} [$inst getName]]] }
proc macro_index {inst} {
  regexp {g_data_ram\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
  return $index
}

set lines {}
set swaps 0
foreach macro_inst [data_macros] {
  set index [macro_index $macro_inst]
  set macro [sta_cell $macro_inst]
  lassign [macro_slacks $macro] setup launch hold_wc hold_bc
  if {$setup >= 0.0} continue
  # The clock buffers from the macro back whose cones hold data macros alone
  set chain {}
  set iterm [$macro_inst findITerm clk]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    if {![llength [macro_cone $buffer]]} break
    lappend chain $buffer
    set iterm [$buffer findITerm A]
  }
  set line [format "data macro %s: input setup %.1f ps, launch %.1f ps, input hold %.1f / %.1f ps at WC / BC; %d clock buffers drive data macros alone" \
    $index $setup $launch $hold_wc $hold_bc [llength $chain]]
  set kept {}
  foreach buffer $chain {
    set old [[$buffer getMaster] getName]
    set new [vt_slower $old]
    if {$new eq "" || [[ord::get_db] findMaster $new] eq "NULL"} continue
    set cone [macro_cone $buffer]
    set before {}
    foreach other $cone { dict set before [$other getName] [macro_slacks [sta_cell $other]] }
    swap $buffer $new
    lassign [macro_slacks $macro] s l hw hb
    # Every macro of the cone keeps the margins, and none of them loses input setup
    set ok [expr {$s > $setup}]
    foreach other $cone {
      lassign [macro_slacks [sta_cell $other]] os ol ohw ohb
      lassign [dict get $before [$other getName]] bs bl bhw bhb
      if {$os < min($bs, 0.0) || $ol < $launch_margin || $ohw < $hold_margin || $ohb < $hold_margin} { set ok 0 }
    }
    if {$ok} {
      lappend kept "[$buffer getName] $old to $new ([llength $cone] macros)"
      lassign [list $s $l $hw $hb] setup launch hold_wc hold_bc
      incr swaps
      if {$setup >= 0.0} break
    } else {
      swap $buffer $old
    }
  }
  append line [format "; %d swapped (%s): input setup %.1f ps, launch %.1f ps, input hold %.1f / %.1f ps" \
    [llength $kept] [join $kept ", "] $setup $launch $hold_wc $hold_bc]
  stage_log "eco_macro_clock: $line"
  lappend lines $line
}

set routed_after [routed_nets]
if {$routed_after != $routed_before} {
  error "eco_macro_clock: $routed_before nets had wires before the swaps, $routed_after after"
}
set slacks [corner_slacks]
log_slacks "macro clock swaps" $slacks
if {$swaps} { write_db $odb_file }
set out [open $report_file a]
puts $out ""
puts $out "Later capture clock at data macros short of setup (flow/eco_macro_clock.tcl): $swaps swaps, $routed_after nets routed before and after"
foreach line $lines { puts $out "  $line" }
foreach corner {WC BC} {
  puts $out [format "%-7s %-7s %10.1f %10.1f %10.1f %10.1f" $corner swapped {*}[dict get $slacks $corner]]
}
close $out
