# yasawa_l2 scan chain order on the built clock tree

# The chains were stitched by location at global placement, before any clock
# tree existed, so a step often runs from an early leaf into a later one and
# its scan input then needs delay cells. Here each chain keeps its flops but
# is stitched again from the leaf arrivals at the hold corner: leaves are
# taken from the latest to the earliest, in bands no wider than
# scan_band_ps, and the leaves of a band in one sweep along the chain's
# column. A step then reaches a clock no later than its launching flop's,
# or later by less than a band, which the flop's own clock-to-output covers.
set scan_band_ps 12.0
# A step short of scan_hold_margin by more than this takes a lockup latch
set scan_lockup_ps 15.0

set block [ord::get_db_block]
set db [ord::get_db]
proc plain {name} { return [string map {\\ ""} $name] }

# Read the clock arrivals of every register
set scan_arrival {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    dict set scan_arrival [plain [get_full_name [$pin instance]]] $corners
  }
}
proc arrival_ps {inst corner} {
  global scan_arrival
  set name [plain [$inst getName]]
  if {![dict exists $scan_arrival $name $corner]} { error "scan: no clock arrival at $name" }
  return [expr {[dict get $scan_arrival $name $corner] * 1e12}]
}

# Scan loads of a net, through any buffers that repair put on it
proc scan_loads {net} {
  set found {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[string match scan_port_* [$inst getName]]} {
        lappend found [list port_buffer $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend buffers $inst
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $found $buffers]
}

# Trace every chain from its scan_in buffer to its scan_out buffer
set synchronizer_paths {}
set list_file [open $build_dir/synchronizers.txt]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> path]} { lappend synchronizer_paths $path }
}
close $list_file
proc is_synchronizer {inst} {
  global synchronizer_paths
  set name [plain [$inst getName]]
  foreach path $synchronizer_paths { if {[string first "$path." $name] == 0} { return 1 } }
  return 0
}

set chains {}
set old_lockups {}
set old_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_buffer [$block findInst "scan_port_scan_in_$chain"]
  set out_buffer [$block findInst "scan_port_scan_out_$chain"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} { error "scan: chain $chain has no port buffers" }
  set net [[$in_buffer getFirstOutput] getNet]
  set members {}
  while 1 {
    lassign [scan_loads $net] loads buffers
    lappend old_buffers {*}$buffers
    if {[llength $loads] != 1} { error "scan: chain $chain breaks after [llength $members] flops" }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port_buffer"} {
      if {$object ne $out_buffer} { error "scan: chain $chain ends on [$object getName]" }
      break
    } elseif {$kind eq "lockup"} {
      lappend old_lockups $object
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "flop"} {
      lappend members $object
      set net [[$object findITerm QN] getNet]
    } else {
      error "scan: chain $chain reaches a port without its buffer"
    }
  }
  lappend chains [list $in_buffer $out_buffer $members]
}

# Length of a chain's scan wiring, pin to pin in Manhattan distance
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc path_length {insts} {
  set total 0
  set previous ""
  foreach inst $insts {
    lassign [center $inst] x y
    if {$previous ne ""} {
      lassign $previous px py
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $total
}

# Domain of each flop: the clock port that its tree starts from
set domain_of {}
foreach clock {cfg_clk clk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain_of [plain [get_full_name $register]] $clock
  }
}
proc domain {inst} {
  global domain_of
  return [dict get $domain_of [plain [$inst getName]]]
}

# Driver of a clock net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "scan: clock net [$net getName] has no driver"
}

# Buffer above a register's leaf, looking through a clock gate copy. Leaves
# under one such buffer share their clock path up to it, so a step between
# them loses little to the derates.
proc leaf_parent {clock_pin} {
  set driver [clock_driver [$clock_pin getNet]]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set driver [clock_driver [[$driver findITerm CLK] getNet]]
  }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [[$input getNet] getBTerms] ne ""} { return $driver }
  return [clock_driver [$input getNet]]
}

# Order one domain's flops of a chain: leaves by falling arrival in bands,
# each band swept along y, the first band upward
proc order_flops {flops} {
  global scan_band_ps
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    set y 0
    foreach inst $insts {
      set sum [expr {$sum + [arrival_ps $inst BC]}]
      set y [expr {$y + [lindex [center $inst] 1]}]
    }
    set parent [leaf_parent [[lindex $insts 0] findITerm CLK]]
    lappend keyed [list $leaf [expr {$sum / [llength $insts]}] [expr {$y / [llength $insts]}] \
      [lindex [center $parent] 1] [$parent getName]]
  }
  set bands {}
  set band {}
  set top ""
  foreach item [lsort -real -decreasing -index 1 $keyed] {
    if {$top ne "" && $top - [lindex $item 1] > $scan_band_ps} {
      lappend bands $band
      set band {}
      set top ""
    }
    if {$top eq ""} { set top [lindex $item 1] }
    lappend band $item
  }
  if {[llength $band]} { lappend bands $band }
  set order {}
  set upward 1
  foreach band $bands {
    set sorted [lsort -integer -index 3 [lsort -dictionary -index 4 [lsort -integer -index 2 $band]]]
    if {!$upward} { set sorted [lreverse $sorted] }
    foreach item $sorted {
      set left [dict get $leaves [lindex $item 0]]
      if {![llength $order]} {
        set keyed_flops {}
        foreach inst $left { lappend keyed_flops [list $inst [lindex [center $inst] 1]] }
        set first [lindex [lsort -integer -index 1 $keyed_flops] [expr {$upward ? 0 : "end"}] 0]
        lappend order $first
        set left [lsearch -all -inline -not -exact $left $first]
      }

      # Sweep the leaf from the flop nearest to the last one
      while {[llength $left]} {
        lassign [center [lindex $order end]] x y
        set best ""
        set best_distance 0
        foreach inst $left {
          lassign [center $inst] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
          }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
      }
    }
    set upward [expr {!$upward}]
  }
  return [list $order [llength $bands]]
}

# Cut the chains again from whole leaves: leaves in strips of the core's
# width, each strip swept along y, cfg_clk first, and a leaf split only where
# a chain's length needs it
set all_flops {}
foreach item $chains { lappend all_flops {*}[lindex $item 2] }
set flop_count [llength $all_flops]
set length_before 0
foreach item $chains {
  lassign $item in_buffer out_buffer members
  set length_before [expr {$length_before + [path_length [concat $in_buffer $members $out_buffer]]}]
}
set core [$block getCoreArea]
set strip_width [expr {double([$core dx]) / $chain_count}]
set sequence {}
foreach clock {cfg_clk clk} {
  set leaves {}
  foreach inst $all_flops {
    if {[domain $inst] eq $clock} { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [center $inst] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set strip [expr {int(($x - [$core xMin]) / $strip_width)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $insts]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence {*}[lindex $item 2]
  }
}
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set target [expr {$chain * $flop_count / $chain_count}]
  set cut $target
  foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
    set index [expr {$target + $offset}]
    set before [[[lindex $sequence [expr {$index - 1}]] findITerm CLK] getNet]
    set after [[[lindex $sequence $index] findITerm CLK] getNet]
    if {$before ne $after} {
      set cut $index
      break
    }
  }
  lappend cuts $cut
}
lappend cuts $flop_count

# Order each chain's leaves, cfg_clk flops first
set clk_mean_wc [mean_clock_arrival clk WC]
set clk_mean_bc [mean_clock_arrival clk BC]
set ordered {}
set band_total 0
set length_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] in_buffer out_buffer
  set members [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set order {}
  foreach clock {cfg_clk clk} {
    set flops {}
    foreach inst $members { if {[domain $inst] eq $clock} { lappend flops $inst } }
    if {![llength $flops]} continue
    lassign [order_flops $flops] part bands
    lappend order {*}$part
    incr band_total $bands
  }

  # Keep a synchronizer flop off the end of the chain
  if {[is_synchronizer [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_synchronizer [lindex $order $index]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer flops" }
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }

  # Start and end the chain on flops clocked near clk's mean, since the flops
  # that scan_in and scan_out reach are port registers, held to the port
  # limit from the mean. The latest and the earliest leaf would sit 60 to
  # 115 ps from it at WC. Lockup latches below then take the steps into and
  # out of the descending order.
  set near {}
  foreach inst $order {
    if {[domain $inst] ne "clk" || [is_synchronizer $inst]} continue
    set off [expr {max(abs([arrival_ps $inst WC] - $clk_mean_wc), abs([arrival_ps $inst BC] - $clk_mean_bc))}]
    lappend near [list $inst $off]
  }
  set near [lsort -real -index 1 $near]
  if {[llength $near] >= 2} {
    set tail [lindex $near 0 0]
    set order [lsearch -all -inline -not -exact $order $tail]
    lappend order $tail
    if {[domain [lindex $order 0]] eq "clk"} {
      set head [lindex $near 1 0]
      set order [concat [list $head] [lsearch -all -inline -not -exact $order $head]]
    }
  }
  set length_after [expr {$length_after + [path_length [concat $in_buffer $order $out_buffer]]}]
  lappend ordered [list $in_buffer $out_buffer $order]
}

# Note the flops whose own paths have little setup slack at WC, before any
# scan wire moves
set scan_critical_ps 60.0
set critical {}
foreach inst $all_flops {
  set pin [get_pins -quiet [plain [$inst getName]]/QN]
  if {$pin ne "" && [get_property $pin slack_max] < $scan_critical_ps} { dict set critical [$inst getName] 1 }
}

# Take the old lockup latches and the buffers of the old scan wiring out
foreach inst $old_lockups {
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
foreach chain_item $ordered {
  foreach inst [lindex $chain_item 2] { [$inst findITerm SI] disconnect }
  [[lindex $chain_item 1] findITerm A] disconnect
}
set removed_buffers 0
set pending [lsort -unique $old_buffers]
while {[llength $pending]} {
  set kept {}
  foreach inst $pending {
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed_buffers
  }
  if {[llength $kept] == [llength $pending]} break
  set pending $kept
}

# Stitch again, with a lockup latch on the launching clock where a step
# changes clock tree
set lockup [$db findMaster "${lockup_master}_ASAP7_75t_L"]
set lockups 0
set lockup_before {}
proc add_lockup {chain position previous_net launch} {
  global block lockup lockups
  incr lockups
  set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$position"]
  [$latch findITerm D] connect $previous_net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
  [$latch findITerm Q] connect $net
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $net
}

# Drive a long step from a buffer beside the launching flop. A step between
# leaves can run across much of the chain's strip, and on the flop's output
# that wire took up to 170 ps from its functional paths at WC. A flop with
# less than scan_critical_ps of setup slack on its own paths gets the buffer
# on any step, since even a few um of wire cost the data macro inputs 8 to
# 15 ps.
set scan_buffer_um 15.0
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set scan_buffers 0
proc add_scan_buffer {previous_net launch} {
  global block scan_buffer scan_buffers
  incr scan_buffers
  set buffer [odb::dbInst_create $block $scan_buffer "scan_buffer_$scan_buffers"]
  [$buffer findITerm A] connect $previous_net
  set net [odb::dbNet_create $block "scan_buffer_${scan_buffers}_y"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$launch getLocation]
  $buffer setPlacementStatus PLACED
  return $net
}

set lengths {}
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $ordered $chain] in_buffer out_buffer order
  lappend lengths [llength $order]
  foreach inst $order { dict set chain_of [$inst getName] $chain }
  set previous_net [[$in_buffer getFirstOutput] getNet]
  set previous ""
  set position 0
  foreach inst $order {
    if {$previous ne "" && [domain $inst] ne [domain $previous]} {
      set previous_net [add_lockup $chain $position $previous_net $previous]
      dict set lockup_before [$inst getName] 1
    } elseif {$previous ne ""} {
      lassign [center $previous] px py
      lassign [center $inst] x y
      if {abs($x - $px) + abs($y - $py) > [dbu $scan_buffer_um] || [dict exists $critical [$previous getName]]} {
        set previous_net [add_scan_buffer $previous_net $previous]
      }
    }
    [$inst findITerm SI] connect $previous_net
    incr position
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  lassign [center $previous] px py
  lassign [center $out_buffer] x y
  if {abs($x - $px) + abs($y - $py) > [dbu $scan_buffer_um] || [dict exists $critical [$previous getName]]} {
    set previous_net [add_scan_buffer $previous_net $previous]
  }
  [$out_buffer findITerm A] connect $previous_net
}

# Put a lockup latch into each step that is short of hold by more than
# scan_lockup_ps at either corner. One latch takes the area of four delay
# cells, and a step so far short would take two or more of the larger ones.
estimate_parasitics -placement
set skew_lockups 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$scan_hold_margin - $scan_lockup_ps}]] {
  set name [get_full_name [$path pin]]
  if {![string match */SI $name]} continue
  set capture [sta::sta_to_db_inst [[$path pin] instance]]
  set net [[$capture findITerm SI] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match scan_buffer_* [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match SDFH* [[$driver getMaster] getName]]} continue
  set launch $driver
  [$capture findITerm SI] disconnect
  [$capture findITerm SI] connect [add_lockup [dict get $chain_of [$capture getName]] "s$skew_lockups" $net $launch]
  dict set lockup_before [$capture getName] 1
  incr skew_lockups
}

# Record the chains as stitched
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain position instance clock (every SDFH inverts; a DLLx1 lockup latch does not)"
set worst_step -1e9
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  set previous ""
  foreach inst [lindex $ordered $chain 2] {
    if {[dict exists $lockup_before [$inst getName]]} {
      set latch [[[[$inst findITerm SI] getNet] getFirstOutput] getInst]
      puts $report "$chain $position [plain [$latch getName]] [domain $previous]"
      incr position
    } elseif {$previous ne ""} {
      set worst_step [expr {max($worst_step, [arrival_ps $inst BC] - [arrival_ps $previous BC])}]
    }
    puts $report "$chain $position [plain [$inst getName]] [domain $inst]"
    incr position
    set previous $inst
  }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
stage_log [format "scan: %d chains of %d to %d flops in %d bands, %d lockup latches (%d on steps short of hold), %d buffers on steps over %.0f um or from %d flops short of %.0f ps of setup, %d old buffers removed; latest step %.1f ps at BC; scan wiring %.0f um before, %.0f um after" \
  $chain_count $shortest $longest $band_total $lockups $skew_lockups $scan_buffers $scan_buffer_um [dict size $critical] $scan_critical_ps $removed_buffers $worst_step \
  [um $length_before] [um $length_after]]
if {$longest > $shortest * (1.0 + $chain_balance)} {
  error "scan: chains of $shortest to $longest flops are not balanced within [expr {100 * $chain_balance}]%"
}
