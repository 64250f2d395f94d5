# yasawa_l2 scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops with their clock domain and place
set domain_of {}
foreach clock {cfg_clk clk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain_of [get_full_name $register] $clock
  }
}
set synchronizer_paths {}
set list_file [open $build_dir/synchronizers.txt]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> path]} { lappend synchronizer_paths $path }
}
close $list_file
set flops {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  if {![dict exists $domain_of $name] && ![dict exists $domain_of $plain_name]} {
    error "scan: [$inst getName] is clocked by neither clk nor cfg_clk"
  }
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : [dict get $domain_of $plain_name]}]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
  foreach path $synchronizer_paths {
    if {[string first "$path." $plain_name] == 0} { dict set synchronizer_flops $name 1 }
  }
}
set flop_count [llength $flops]
stage_log "scan: $flop_count scan flops, [dict size $synchronizer_flops] in synchronizers"

# Order each domain along columns, alternately up and down, cfg_clk first.
# That leaves one change of clock tree in the chains.
set die [$block getDieArea]
set column_width [expr {double([$die dx]) / $chain_count}]
set order {}
foreach domain {cfg_clk clk} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst flop_domain x y
    if {$flop_domain ne $domain} continue
    set column [expr {int(($x - [$die xMin]) / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst $domain]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $item 2 3]
  }
}

# Cut the order into balanced chains
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Move a synchronizer flop away from the end of its chain, so that no first
# stage drives scan_out
set fixed_chains {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set last_inst [lindex $members $last 0]
  if {[dict exists $synchronizer_flops [$last_inst getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $synchronizer_flops [[lindex $members $index 0] getName]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer flops" }
    set swap [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $swap
  }
  lappend fixed_chains $members
}
set chains $fixed_chains

# Net on an output pin, created when the pin is open
proc output_net {iterm base_name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $base_name]
    $iterm connect $net
  }
  return $net
}

# Port net, created when the port is open
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Buffer a scan port next to its pin. The ports were buffered before the
# chains existed, when scan_in was unread and scan_out tied.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm input_net output_net} {
  global port_buffer block
  set inst [odb::dbInst_create $block $port_buffer "scan_port_[string map {[ _ ] ""} [$bterm getName]]"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out, with a lockup latch on the
# launching clock wherever the domain changes
set lockup [$db findMaster "${lockup_master}_ASAP7_75t_L"]
set lockups 0
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain position instance clock (every SDFH inverts; a DLLx1 lockup latch does not)"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  lappend lengths [llength $members]
  set previous_net [odb::dbNet_create $block "scan_${chain}_in"]
  port_buffer [$block findBTerm "scan_in\[$chain\]"] [port_net "scan_in\[$chain\]"] $previous_net
  set previous_domain ""
  set previous_inst ""
  set position 0
  foreach member $members {
    lassign $member inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$chain $position [$latch getName] $previous_domain"
      incr position
      incr lockups
    }
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous_net
    puts $report "$chain $position [string map {\\ ""} [$inst getName]] $domain"
    incr position
    set previous_net [output_net [$inst findITerm QN] "scan_${chain}_$position"]
    set previous_domain $domain
    set previous_inst $inst
  }

  # Take scan_out off its tie cell and drive it from the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set out_net [odb::dbNet_create $block "scan_${chain}_out"]
  $bterm connect $out_net
  port_buffer $bterm $previous_net $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
stage_log "scan: $chain_count chains of $shortest to $longest flops, $lockups lockup latches"
if {$longest > $shortest * (1.0 + $chain_balance)} {
  error "scan: chains of $shortest to $longest flops are not balanced within [expr {100 * $chain_balance}]%"
}
