# yasawa_l2 late launching registers onto earlier leaves
#
# Sourced by the global routing stage after flow/clock_skew.tcl, on placement
# estimates at WC, before the scan chains are ordered on the tree.
#
# The register tree's latest leaves sit behind the long-wire buffers, up to
# 125 ps after the mean at WC. In the eighth clean-checkout run the setup
# repair at global routing stopped at -22.4 ps on a path from the fill
# buffers' buffer_busy[0] (leaf 48, 126 ps after the mean) into data macro 1's
# wd_in[36], and nine of the ten worst paths after the ECO's routing
# (-33.8 ps) started at that register. A clock gate or a delay buffer cannot
# make a leaf earlier. A register whose launch paths are short of setup while
# its own data input has room is therefore moved to a nearby leaf of the same
# ungated tree that is clocked earlier: its launch paths gain the difference,
# and its capture path gives it up.
#
# A register moves when, on these estimates,
#   - it is clocked by clk more than late_after ps after the mean at WC,
#   - the paths it launches have less than late_launch_target ps of setup,
#   - it is not in a synchronizer and not a clock gate,
# to the nearest leaf within late_distance um whose registers are clocked at
# least late_min_gain ps earlier, whose driver reaches the same clock port
# through buffers only, whose net has fewer than late_max_sinks pins, and for
# which the register's data input keeps skew_margin ps of setup. The hold
# that its launch paths lose is repaired with the rest by flow/hold_cells.tcl
# and the resizer, after the scan chains have been ordered on the new leaves.

set late_after 50.0
set late_launch_target 30.0
set late_min_gain 30.0
set late_distance 25.0
set late_max_sinks 20

proc late_plain {name} { return [string map {\\ ""} $name] }

# The clock port that a leaf driver reaches through buffers only, or "" when
# a clock gate or any other cell stands between them
proc late_root {driver} {
  set inst $driver
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set next [$iterm getInst] } }
    if {$next eq ""} { return "" }
    set inst $next
  }
  return ""
}

# Synchronizer paths from the list that synthesis wrote
set late_sync_paths {}
set late_list [open $build_dir/synchronizers.txt]
foreach line [split [read $late_list] "\n"] {
  if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> path]} { lappend late_sync_paths $path }
}
close $late_list
proc late_is_synchronizer {name} {
  foreach path $::late_sync_paths { if {[string first "$path." $name] == 0} { return 1 } }
  return 0
}

proc late_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc late_pin_slack {name pin_names} {
  set worst 1e9
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Arrival of every register's clock at WC, and the leaves of clk
set late_mean [mean_clock_arrival clk WC]
set late_arrival {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
  dict set late_arrival [late_plain [get_full_name [$pin instance]]] [expr {[dict get $corners WC] * 1e12}]
}
# leaf net -> {root sinks arrival-sum registers x y}
set late_leaves {}
set late_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
  set name [late_plain [$inst getName]]
  if {![dict exists $late_arrival $name]} continue
  dict set late_insts $name $inst
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $late_leaves $net]} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set root [expr {$driver eq "" ? "" : [late_root $driver]}]
    dict set late_leaves $net [list $root [llength [$net getITerms]] 0.0 0 $driver]
  }
  lassign [dict get $late_leaves $net] root sinks sum count driver
  dict set late_leaves $net [list $root $sinks [expr {$sum + [dict get $late_arrival $name]}] [incr count] $driver]
}

# Registers to move, the latest first
set late_candidates {}
dict for {name time} $late_arrival {
  if {$time - $late_mean <= $late_after} continue
  if {![dict exists $late_insts $name]} continue
  set inst [dict get $late_insts $name]
  if {[late_is_synchronizer $name]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $late_leaves $net] || [lindex [dict get $late_leaves $net] 0] ne "clk"} continue
  set launch [late_pin_slack $name {Q QN}]
  if {$launch >= $late_launch_target} continue
  lappend late_candidates [list $inst $time $launch]
}

set late_moved 0
foreach item [lsort -real -decreasing -index 1 $late_candidates] {
  lassign $item inst time launch
  set name [late_plain [$inst getName]]
  set capture [late_pin_slack $name {D}]
  lassign [late_center $inst] x y
  set best ""
  set best_distance 1e9
  dict for {net leaf} $late_leaves {
    lassign $leaf root sinks sum count driver
    if {$root ne "clk" || $sinks >= $late_max_sinks || $count == 0} continue
    set leaf_time [expr {$sum / $count}]
    set gain [expr {$time - $leaf_time}]
    if {$gain < $late_min_gain || $capture - $gain < $skew_margin} continue
    lassign [late_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $late_distance || $distance >= $best_distance} continue
    set best $net
    set best_distance $distance
    set best_gain $gain
  }
  if {$best eq ""} {
    stage_log [format "grt: %s clocked %.1f ps after the mean, launch slack %.1f ps, capture slack %.1f ps: no earlier leaf within %.0f um" \
      $name [expr {$time - $late_mean}] $launch $capture $late_distance]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  incr late_moved
  lassign [dict get $late_leaves $best] root sinks sum count driver
  dict set late_leaves $best [list $root [incr sinks] $sum $count $driver]
  stage_log [format "grt: %s moved from %s to %s (%.1f um), about %.1f ps earlier; launch slack was %.1f ps, capture slack %.1f ps" \
    $name [$old_net getName] [$best getName] $best_distance $best_gain $launch $capture]
}
estimate_parasitics -placement
stage_log [format "grt: %d late registers on earlier leaves; setup at WC on placement estimates: WNS %.1f ps, TNS %.1f ps" \
  $late_moved [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]]
