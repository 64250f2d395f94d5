# yasawa_l2 floorplan, Vt, scan, layer and clock tree targets

set project [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/yasawa_l2"}]
set odb_file [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$build_dir/placed.odb"}]
set settings_file [expr {[info exists ::env(TARGET_SETTINGS)] ? $::env(TARGET_SETTINGS) : "$project/flow/settings.tcl"}]
set sdc_file [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project/constraints/func.sdc"}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }

# Targets of the specification
set target_utilization 0.54
set utilization_tolerance 0.01
set target_ratio 1.2
set ratio_tolerance 0.03
set slvt_limit 0.35
set chain_target 24
set balance_limit 0.05
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}

set misses 0
set checks 0

proc result {name ok measured target} {
  incr ::checks
  if {!$ok} { incr ::misses }
  puts [format "%-4s %-22s %s (target %s)" [expr {$ok ? "PASS" : "MISS"}] $name $measured $target]
  flush stdout
}

proc note {name text} {
  puts [format "%-4s %-22s %s" "-" $name $text]
  flush stdout
}

# Read a settings file in an interpreter of its own, so that its names stay apart
proc read_settings {file} {
  set reader [interp create]
  $reader eval [list source $file]
  set values {}
  foreach name [$reader eval {info vars}] {
    if {![$reader eval [list array exists $name]]} { dict set values $name [$reader eval [list set $name]] }
  }
  interp delete $reader
  return $values
}

puts "targets: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "targets: reading $settings_file, $build_dir/orfs_vars.tcl and $build_dir/floorplan.tcl"
set settings [read_settings $settings_file]
set floorplan [read_settings $build_dir/floorplan.tcl]
source $build_dir/orfs_vars.tcl

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Utilization at the floorplan.
# The placed database holds scan flops and buffers that came later, so the
# floorplan's own record of the synthesized cell and macro area is set against
# this database's core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set planned_area [expr {[dict get $floorplan plan_cell_area] + [dict get $floorplan plan_macro_area]}]
set utilization [expr {$planned_area / $core_area}]
result "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% at the floorplan, %.0f of %.0f um2" [expr {100 * $utilization}] $planned_area $core_area] \
  [format "%.0f%% +/- %.0f point" [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Outline ratio of the die
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result "outline" [expr {abs($ratio / $target_ratio - 1.0) <= $ratio_tolerance}] \
  [format "die %.2f x %.2f um, %.3f:1" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio] \
  [format "%.1f:1 +/- %.0f%%" $target_ratio [expr {100 * $ratio_tolerance}]]

# Vt mix of the logic cells, and the area they fill now
set flavors {R 0 L 0 SL 0}
set unknown {}
set physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set name [$master getName]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(DECAP|FILLER)} $name]} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  } else {
    dict set unknown $name 1
  }
}
set logic_cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
if {[dict size $unknown] > 0} {
  result "Vt mix" 0 "cells without a Vt suffix: [lrange [dict keys $unknown] 0 4]" "every cell _R, _L or _SL"
} elseif {$logic_cells == 0} {
  result "Vt mix" 0 "no logic cells" "SLVT at most 35% of cells"
} else {
  set share [expr {double([dict get $flavors SL]) / $logic_cells}]
  result "Vt mix" [expr {$share <= $slvt_limit}] \
    [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells" [expr {100 * $share}] \
      [expr {100.0 * [dict get $flavors L] / $logic_cells}] [expr {100.0 * [dict get $flavors R] / $logic_cells}] $logic_cells] \
    [format "SLVT at most %.0f%%" [expr {100 * $slvt_limit}]]
}
note "cells now" [format "%.2f%% of the core, %d taps and other physical cells left out" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $physical]

# Scan loads of a net, through buffers: SI pins, lockup latches and scan_out ports
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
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
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

# Chain balance, traced from scan_in to scan_out
set lengths {}
set faults {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain has [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on $object" }
      break
    }
    set output [$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    if {$kind eq "flop"} { incr length }
    if {$length > 100000 || [$output getNet] eq "NULL"} {
      lappend faults "chain $chain is open or loops after $length flops"
      break
    }
    set net [$output getNet]
  }
  lappend lengths $length
}
if {[llength $faults] > 0} {
  result "chain balance" 0 [join [lrange $faults 0 3] "; "] "$chain_target chains within [expr {round(100 * $balance_limit)}]%"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
  result "chain balance" [expr {$shortest > 0 && $spread <= $balance_limit}] \
    [format "%d chains of %d to %d flops, %.2f%% apart" [llength $lengths] $shortest $longest [expr {100 * $spread}]] \
    "$chain_target chains within [expr {round(100 * $balance_limit)}]%"
}

# Layers in the settings
set wrong {}
foreach name {signal_layers min_routing_layer max_routing_layer pin_layers_vertical pin_layer_horizontal} {
  if {![dict exists $settings $name]} {
    lappend wrong "$name is not set"
    continue
  }
  foreach layer [dict get $settings $name] {
    if {$layer ni $signal_layers} { lappend wrong "$name holds $layer" }
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[info exists ::env($name)] && $::env($name) ni $signal_layers} { lappend wrong "$name is $::env($name)" }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} { lappend wrong "$name is not set" }
}
result "layers in settings" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "signals [dict get $settings signal_layers], routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"}] \
  "signals on M1 to M7"

# Layers of the pins, the signal wires and the power grid
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { dict incr pin_layers [[$box getTechLayer] getName] }
  }
}
set wire_layers {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
set via_codes [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $via_codes} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr wire_layers [[$via getTopLayer] getName]
      dict incr wire_layers [[$via getBottomLayer] getName]
    } elseif {$opcode in $layer_codes} {
      dict incr wire_layers [[$decoder getLayer] getName]
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set grid_layers [[$box getTechLayer] getName] [$net getName] 1 }
    }
  }
}
set wrong {}
dict for {layer count} $pin_layers {
  if {$layer ni $signal_layers} { lappend wrong "$count pin shapes on $layer" }
}
dict for {layer count} $wire_layers {
  if {$layer ni $signal_layers} { lappend wrong "$count signal shapes on $layer" }
}
foreach layer $power_layers {
  if {![dict exists $grid_layers $layer] || [dict size [dict get $grid_layers $layer]] < 2} {
    lappend wrong "$layer carries [expr {[dict exists $grid_layers $layer] ? [dict keys [dict get $grid_layers $layer]] : "no supply"}]"
  }
}
if {$routed_nets == 0} {
  set measured "not routed: pins on [lsort [dict keys $pin_layers]], grid on [lsort [dict keys $grid_layers]]"
} else {
  set measured "$routed_nets routed nets on [lsort [dict keys $wire_layers]], pins on [lsort [dict keys $pin_layers]], grid on [lsort [dict keys $grid_layers]]"
}
result "layers in layout" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : $measured}] "signals on M1 to M7, VDD and VSS on M8 and M9"

# Buffers and inverters on the clock nets show a built tree
set tree_cells 0
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result "clock tree" 0 "no net on port $port" "clk and cfg_clk present"
    continue
  }
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|ICG)} $master]} continue
      if {![string match ICG* $master]} { incr tree_cells }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}

# Insertion delay and skew per clock.
# Each sink's figure is the latest arrival of the rising edge at its clock pin,
# propagated through the tree at the slow corner with the constraints' derates
# and parasitics estimated from placement. Insertion delay is the mean of these
# arrivals over the clock's sinks, and skew is the latest less the earliest.
if {$tree_cells == 0} {
  note "insertion delay" "not measured: no clock tree"
  note "skew" "not measured: no clock tree"
} else {
  puts "targets: $tree_cells buffers and inverters on the clock nets, timing at the slow corner"
  source $::env(PLATFORM_TCL)
  foreach lib $::env(WC_LIB_FILES) { read_liberty $lib }
  read_sdc $sdc_file
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  foreach clock {clk cfg_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      result "tree $clock" 0 "no clock $clock in $sdc_file" "clk and cfg_clk constrained"
      continue
    }
    set arrivals {}
    set unreached 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      } else {
        incr unreached
      }
    }
    if {[llength $arrivals] == 0 || $unreached > 0} {
      result "tree $clock" 0 "$unreached of [expr {$unreached + [llength $arrivals]}] sinks without an arrival" \
        "every sink reached through the tree"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
    note "insertion delay" [format "%s: %.1f ps mean, %.1f to %.1f ps over %d sinks (no limit in the specification)" \
      $clock $mean $earliest $latest [llength $arrivals]]
    note "skew" [format "%s: %.1f ps (no limit in the specification)" $clock [expr {$latest - $earliest}]]
  }
}

# Verdict
puts "targets: $checks checks, $misses missed"
if {$misses > 0} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
