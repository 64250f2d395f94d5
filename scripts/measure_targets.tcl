# yasawa_l2 floorplan, Vt, scan, layer and clock tree targets

set project [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/yasawa_l2"}]
set odb_file [expr {[info exists ::env(TARGET_ODB)] ? $::env(TARGET_ODB) : "$build_dir/placed.odb"}]
set settings_file [expr {[info exists ::env(TARGET_SETTINGS)] ? $::env(TARGET_SETTINGS) : "$project/flow/settings.tcl"}]
set sdc_file [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project/constraints/func.sdc"}]
set parasitics_dir [expr {[info exists ::env(TARGET_PARASITICS)] ? $::env(TARGET_PARASITICS) : "$project/build/signoff/yasawa_l2/parasitics"}]
set script [file normalize [info script]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }

# Clock trees at one corner, in a session of its own.
# The corners' Liberty views differ in some arcs, so each session loads one
# corner, as the sign-off run does.
if {[info exists ::env(TARGET_CORNER)]} {
  set corner $::env(TARGET_CORNER)
  source $build_dir/orfs_vars.tcl
  source $::env(PLATFORM_TCL)

  # Read the corner's views, the database, the constraints and the extraction
  set libraries $::env([dict get {SS WC_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_LIB_FILES} $corner])
  foreach lib $::env(WC_LIB_FILES) {
    if {[string match fakeram* [file tail $lib]] && $lib ni $libraries} { lappend libraries $lib }
  }
  foreach lib $libraries { read_liberty $lib }
  read_db $odb_file
  read_sdc $sdc_file
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  read_spef $parasitics_dir/$corner.spef

  # Check that every driver with a load has its parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "targets: $corner: cannot read report_parasitic_annotation"
    exit 1
  }
  set block [ord::get_db_block]
  set bare {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    if {!$listing || [string trim $line] eq ""} continue
    set driver [string trim $line]
    set term [expr {[string first / $driver] < 0 ? [$block findBTerm $driver] : [$block findITerm $driver]}]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    }
    lappend bare $driver
  }
  if {[llength $bare] > 0} {
    puts "targets: $corner: [llength $bare] loaded drivers without parasitics in [file tail $parasitics_dir/$corner.spef], such as [lrange $bare 0 2]"
    exit 1
  }

  # Registers in the fan-out of the inputs and the fan-in of the outputs,
  # clocks and ports held by case analysis aside
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} { lappend inputs $port }
  }
  set port_side {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} { dict set port_side [get_full_name [$pin instance]] 1 }
  }

  # Arrival at each register's clock pin.
  # A register's arrival is the mean of its early and late arrival of the
  # active edge, less the time of the clock edge that launched it, which is
  # what the port budgets count from. Macros and clock gates are no sinks.
  set active {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_property $clock name]
    set arrivals {}
    set unreached 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$pin instance]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
      set cell [[$inst liberty_cell] name]
      if {![dict exists $active $cell]} {
        dict set active $cell ""
        foreach arcs [[$inst liberty_cell] timing_arc_sets] {
          if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} { dict set active $cell [[lindex [$arcs timing_arcs] 0] from_edge_name] }
        }
      }
      set edge [dict get $active $cell]
      if {$edge eq ""} continue
      set other [expr {$edge eq "rise" ? "fall" : "rise"}]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      set opposite [get_property $pin arrival_max_$other]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        incr unreached
        continue
      }
      set source [expr {[string is double -strict $opposite] && $opposite < $late ? "fall" : "rise"}]
      set edge_time [sta::time_sta_ui [$clock time $source]]
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge_time}]
    }
    if {[dict size $arrivals] == 0 || $unreached > 0} {
      puts "targets: $corner: clock $name reaches $unreached of [expr {$unreached + [dict size $arrivals]}] registers without an arrival"
      exit 1
    }

    # Mean, range and the port registers' spread from the mean
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_registers 0
    set spread 0.0
    set farthest none
    dict for {pin arrival} $arrivals {
      regexp {^(.*)/[^/]+$} $pin -> inst
      if {![dict exists $port_side $inst]} continue
      incr port_registers
      if {abs($arrival - $mean) > $spread} {
        set spread [expr {abs($arrival - $mean)}]
        set farthest $pin
      }
    }
    puts [format "clock %s %s %d %.4f %.4f %.4f %d %.4f %s" $corner $name [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_registers $spread $farthest]
  }
  exit 0
}

# Targets of the specification
set cfg_balance_ps 10.0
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

# Insertion delay, skew and port-register spread of each clock at each corner.
# Wires estimated from placement read the trees short, so the routed database
# is timed with the sign-off run's extraction, which must be newer than it.
if {$tree_cells == 0} {
  note "insertion delay" "not measured: no clock tree"
  note "skew" "not measured: no clock tree"
} elseif {$routed_nets == 0} {
  result "tree timing" 0 "$tree_cells tree buffers, but no routed nets to extract" "routed database with extracted parasitics"
} else {
  set missing {}
  set older {}
  foreach corner {SS TT FF} {
    set spef $parasitics_dir/$corner.spef
    if {![file exists $spef]} {
      lappend missing $corner.spef
    } elseif {[file mtime $spef] < [file mtime $odb_file]} {
      lappend older $corner.spef
    }
  }
  if {[llength $missing] + [llength $older] > 0} {
    set reasons {}
    if {[llength $missing]} { lappend reasons "no [join $missing {, }] in $parasitics_dir" }
    if {[llength $older]} { lappend reasons "[join $older {, }] in $parasitics_dir older than [file tail $odb_file]" }
    result "tree timing" 0 "[join $reasons {; }], so run make signoff first" "extraction of this database at SS, TT and FF"
  } else {
    puts "targets: $tree_cells buffers and inverters on the clock nets"
    set means {}
    foreach corner {SS TT FF} {
      puts "targets: timing the clock trees at $corner with $parasitics_dir/$corner.spef"
      set ::env(TARGET_CORNER) $corner
      set failed [catch {exec openroad -no_init -threads [thread_count] -exit $script 2>@1} output]
      unset ::env(TARGET_CORNER)
      set figures [regexp -all -inline -line {^clock .*$} $output]
      if {$failed || [llength $figures] == 0} {
        set reasons [lmap line [regexp -all -inline -line {^(?:targets: |Error|\[ERROR).*$} $output] { regsub {^targets: } $line "" }]
        result "tree timing $corner" 0 [expr {[llength $reasons] ? [join $reasons "; "] : [lindex [split [string trim $output] "\n"] end]}] \
          "every register reached through the tree, every loaded net extracted"
        continue
      }
      foreach line $figures {
        regexp {^clock \S+ (\S+) (\d+) (\S+) (\S+) (\S+) (\d+) (\S+) (.*)$} $line -> clock sinks mean earliest latest port_registers spread farthest
        note "insertion delay" [format "%s %s: %.1f ps mean over %d sinks, %.1f to %.1f ps (no limit in the specification)" \
          $corner $clock $mean $sinks $earliest $latest]
        note "skew" [format "%s %s: %.1f ps" $corner $clock [expr {$latest - $earliest}]]
        note "port spread" [format "%s %s: %.1f ps from the mean over %d port registers, most at %s" \
          $corner $clock $spread $port_registers $farthest]
        dict set means $corner $clock $mean
      }
    }

    # cfg_clk's registers are clocked with clk's, within 10 ps at the slow corner
    foreach corner {SS TT FF} {
      if {![dict exists $means $corner clk] || ![dict exists $means $corner cfg_clk]} {
        result "cfg_clk balance $corner" 0 "no mean arrival of clk and cfg_clk at $corner" "both trees timed"
        continue
      }
      set gap [expr {[dict get $means $corner cfg_clk] - [dict get $means $corner clk]}]
      set text [format "cfg_clk mean %.1f ps, clk mean %.1f ps: %+.1f ps" [dict get $means $corner cfg_clk] \
        [dict get $means $corner clk] $gap]
      if {$corner eq "SS"} {
        result "cfg_clk balance" [expr {abs($gap) <= $cfg_balance_ps}] "SS $text" [format "within %.0f ps at SS" $cfg_balance_ps]
      } else {
        note "cfg_clk balance" "$corner $text"
      }
    }
  }
}

# Verdict
puts "targets: $checks checks, $misses missed"
if {$misses > 0} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
