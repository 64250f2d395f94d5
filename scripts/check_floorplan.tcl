# yasawa_l2 floorplan and scan check

set project [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_gpl.odb"}]
source $project/flow/settings.tcl
source $build_dir/orfs_vars.tcl
source $build_dir/floorplan.tcl
puts "check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {double($value) / $::dbu}] }

# Utilization at the floorplan: synthesized cells and macros over the core.
# The core is sized to the target and rounded to the site grid, which moves
# it by under 0.1 point, so a point either way catches a stale floorplan.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($plan_cell_area + $plan_macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "%.2f%% at the floorplan (target %.0f%% +/- 1 point)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# Outline ratio
set ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($ratio / $target_aspect - 1.0) <= 0.03}] \
  [format "core %.1f x %.1f um, ratio %.3f (target %.2f +/- 3%%)" [um [$core dx]] [um [$core dy]] $ratio $target_aspect]

# Macros by role and index
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $data_master && [regexp {g_data_ram\[(\d+)\]} $name -> index]} {
    dict set macros $inst [list data $index [expr {$index % 2 ? $data_orient_right : $data_orient_left}]]
  } elseif {$master eq $tag_master && [regexp {g_tag_ram\[(\d+)\]} $name -> index]} {
    dict set macros $inst [list tag $index $tag_orient]
  } elseif {$master eq $sharer_master && [regexp {u_sharer_ram} $name]} {
    dict set macros $inst [list sharer 0 $sharer_orient]
  } else {
    dict set macros $inst [list unknown 0 none]
  }
}
set counts {}
dict for {inst role} $macros { dict incr counts [lindex $role 0] }
result "macro count" [expr {[dict get $counts data] == 8 && [dict get $counts tag] == 4 && [dict get $counts sharer] == 1 && ![dict exists $counts unknown]}] \
  "data [dict get $counts data], tag [dict get $counts tag], sharer [dict get $counts sharer]"

# Macro orientation
set wrong {}
dict for {inst role} $macros {
  if {[$inst getOrient] ne [lindex $role 2]} { lappend wrong "[$inst getName] [$inst getOrient] (planned [lindex $role 2])" }
}
result orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "data R180 left and MX right of each channel, tags and sharer MY"}]

# Data row, tag column and sharer in their places
set data_boxes {}
set tag_boxes {}
dict for {inst role} $macros {
  lassign $role kind index
  if {$kind eq "data"} { dict set data_boxes $index [$inst getBBox] }
  if {$kind eq "tag"} { lappend tag_boxes [$inst getBBox] }
  if {$kind eq "sharer"} { set sharer_box [$inst getBBox] }
}
set row_ok [expr {[[dict get $data_boxes 7] xMax] == [$core xMax]}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [dict get $data_boxes [expr {2 * $pair}]]
  set right [dict get $data_boxes [expr {2 * $pair + 1}]]
  set gap [um [expr {[$right xMin] - [$left xMax]}]]
  if {abs($gap - $channel_width) > 0.1 || [$left yMin] != [$right yMin]} { set row_ok 0 }
  lappend channels [list [$left xMax] [$right xMin]]
}
set west_of_row 1
foreach box $tag_boxes {
  if {[$box xMax] >= [[dict get $data_boxes 0] xMin]} { set west_of_row 0 }
}
set above [expr {[$sharer_box yMin] >= [tcl::mathfunc::max {*}[lmap box $tag_boxes {$box yMax}]]}]
result "macro plan" [expr {$row_ok && $west_of_row && $above}] \
  "data row in four pairs with $channel_width um channels, D7 on the east edge, tags west, sharer above"

# Keep-outs: a halo on every macro and no row inside it
set bad {}
dict for {inst role} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo - 0.001} { lappend bad "[$inst getName] has no halo" }
}
set margin [expr {round($macro_halo * $dbu) - 1}]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $row_min_width} { incr short_rows }
  dict for {inst role} $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $margin && [$macro xMin] - $margin < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $margin && [$macro yMin] - $margin < [$box yMax]} {
      lappend bad "row [$row getName] inside the halo of [$inst getName]"
    }
  }
}
if {$short_rows > 0} { lappend bad "$short_rows rows shorter than $row_min_width um" }
result keep-outs [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "halo of $macro_halo um on every macro, no row inside, none under $row_min_width um"}]

# Macros inside the core, on the grid, fixed and apart, with pins on their tracks
set illegal {}
set grid [$tech getManufacturingGrid]
set tracks {}
dict for {inst role} $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend illegal "$name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is [$inst getPlacementStatus], not fixed" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $tracks $layer_name]} {
      set track_grid [$block findTrackGrid $layer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set positions {}
      if {$track_grid ne "NULL"} {
        foreach position [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}] { dict set positions $position 1 }
      }
      dict set tracks $layer_name [list $horizontal $positions]
    }
    lassign [dict get $tracks $layer_name] horizontal positions
    set pin [$iterm getBBox]
    set center [expr {$horizontal ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {![dict exists $positions $center]} { lappend illegal "pin [[$iterm getMTerm] getName] of $name is off the $layer_name tracks" }
  }
}
set placed [dict keys $macros]
for {set i 0} {$i < [llength $placed]} {incr i} {
  set box [[lindex $placed $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set other [[lindex $placed $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend illegal "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
    }
  }
}
result "macro legality" [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 4] "; "] : "[dict size $macros] macros fixed inside the core, on the grid, apart, pins on their tracks"}]

# Supply pins on their nets, and each supply net in one piece from its ports.
# Cells are not legalized before detailed placement, so the grid is checked
# with its fixed instances only.
set open_pins {}
set open_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_count
      if {[llength $open_pins] < 5} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
set supply_faults {}
if {$open_count > 0} { lappend supply_faults "$open_count supply pins off their supply net, such as [join $open_pins {, }]" }
file mkdir $build_dir/reports
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  lappend supplies [$net getName]
  if {[llength [$net getBTerms]] == 0} { lappend supply_faults "[$net getName] has no port" }
  set report $build_dir/reports/check_grid_[$net getName].rpt
  if {[catch {check_power_grid -net [$net getName] -floorplanning -error_file $report} message]} {
    lappend supply_faults "[$net getName] is not in one piece from its ports ($message, see $report)"
  }
}
if {[llength $supplies] < 2} { lappend supply_faults "supply nets: [join $supplies {, }]" }
result supplies [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join $supply_faults "; "] : "every supply pin on [join $supplies { or }], each net in one piece from its ports"}]

# Pins on their planned sides and layers, data words at their channels
set die [$block getDieArea]
set misplaced {}
set pin_layers [concat $pin_layers_vertical $pin_layer_horizontal]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(req_|rsp_|inv_)} $name]} {
    set side north
  } elseif {[regexp {^m_axi_} $name]} {
    set side south
  } else {
    set side west
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
  incr pin_count
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set actual [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$actual ne $side} { lappend misplaced "$name on the $actual edge, planned $side" }
  if {$layer ni $pin_layers} { lappend misplaced "$name on $layer" }
  if {[regexp {^(rsp_data|m_axi_rdata|m_axi_wdata)\[(\d+)\]$} $name -> bus bit]} {
    lassign [lindex $channels [expr {$bit / 64}]] from to
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center < $from || $center > $to} { lappend misplaced "$name outside the channel of its word" }
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "$pin_count pins on M5, M6 or M7 on their planned edges"}]

# Routing layers in the settings
set top_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
set layers_ok [expr {$max_routing_layer eq "M7" && $top_layer eq "M7"}]
foreach layer [concat $signal_layers $pin_layers] {
  if {![regexp {^M[1-7]$} $layer]} { set layers_ok 0 }
}
result "routing layers" $layers_ok "flow $max_routing_layer, ORFS $top_layer, signal layers [lindex $signal_layers 0] to [lindex $signal_layers end]"

# Scan chains traced from scan_in to scan_out
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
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
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

set synchronizers {}
set list_file [open $build_dir/synchronizers.txt]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> path]} { lappend synchronizers $path }
}
close $list_file
set lengths {}
set chain_faults {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous_root ""
  set last ""
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on $object" }
        set ended 1
      }
      lockup {
        incr lockups
        set previous_root ""
        set net [[$object findITerm Q] getNet]
      }
      flop {
        incr length
        set root [clock_root $object]
        if {$previous_root ne "" && $root ne $previous_root} {
          lappend chain_faults "chain $chain changes from $previous_root to $root without a lockup latch"
        }
        set previous_root $root
        set last $object
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  lappend lengths $length
  if {$last ne ""} {
    set plain [string map {\\ ""} [$last getName]]
    foreach path $synchronizers {
      if {[string first "$path." $plain] == 0} { lappend chain_faults "chain $chain ends on synchronizer flop $plain" }
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set total [tcl::mathfunc::round [expr [join $lengths +]]]
if {$total != $scan_flops} { lappend chain_faults "chains hold $total of $scan_flops scan flops" }
result "scan chains" [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "$chain_count chains hold all $scan_flops flops, $lockups lockup latches"}]
result "chain balance" [expr {$shortest > 0 && $longest <= $shortest * (1.0 + $chain_balance)}] \
  [format "%d to %d flops (within %.0f%%)" $shortest $longest [expr {100 * $chain_balance}]]

# Verdict
if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
