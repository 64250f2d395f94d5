# yasawa_l2 delay and hold cell breakdown

set threads [ord::thread_count]
set project [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FUNC_SDC)]} { set ::env(FUNC_SDC) $project/constraints/func.sdc }
foreach name {BUILD_DIR HOLD_ODB HOLD_PARASITICS HOLD_REPORT} {
  if {![info exists ::env($name)]} { error "hold_breakdown: $name is not set" }
}

# Check the inputs
set odb_file $::env(HOLD_ODB)
set grt_odb $::env(BUILD_DIR)/9_grt.odb
set eco_odb $::env(BUILD_DIR)/11_eco.odb
set spef_dir $::env(HOLD_PARASITICS)
set report_file $::env(HOLD_REPORT)
foreach file [list $::env(BUILD_DIR)/orfs_vars.tcl $odb_file $grt_odb $eco_odb $spef_dir/FF.spef $spef_dir/SS.spef $::env(FUNC_SDC)] {
  if {![file exists $file]} { error "hold_breakdown: $file is missing" }
}
file mkdir [file dirname $report_file]

source $project/flow/common.tcl
set_thread_count $threads

# Names of the delay and hold cells that a stage database holds
set delay_pattern {^(hold_cell|hold|eco_hold)[0-9]+$}
proc stage_names {file} {
  stage_log "hold_breakdown: reading the instance names of $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} { error "hold_breakdown: $file holds no design" }
  set names {}
  foreach inst [[$chip getBlock] getInsts] {
    if {[regexp $::delay_pattern [$inst getName]]} { dict set names [$inst getName] 1 }
  }
  odb::dbDatabase_destroy $db
  return $names
}
set grt_names [stage_names $grt_odb]
set eco_names [stage_names $eco_odb]

# Read the design, both corners and the extraction
stage_log "hold_breakdown: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
foreach {corner spef} {BC FF WC SS} {
  stage_log "hold_breakdown: reading $spef_dir/$spef.spef for $corner"
  read_spef -corner $corner $spef_dir/$spef.spef
}

# Fail on loaded drivers without parasitics. A driver whose net has no load
# is left out, since the extraction writes no wire for it. The parasitics of
# each corner carry the corner's name.
foreach {corner spef} {BC FF WC SS} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -name $corner -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$failed || ![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "hold_breakdown: no parasitics annotated at $corner from $spef.spef: $message"
  }
  set bare {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    set driver [string trim $line]
    if {!$listing || $driver eq ""} continue
    set term [expr {[string first / $driver] < 0 ? [$block findBTerm $driver] : [$block findITerm $driver]}]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    }
    lappend bare $driver
  }
  if {[llength $bare]} {
    error "hold_breakdown: [llength $bare] loaded drivers have no parasitics in $spef.spef, such as [lrange $bare 0 2]"
  }
  stage_log "hold_breakdown: every loaded driver is annotated from $spef.spef"
}

# The port budgets count from the mean clock arrival, which the SDC measures
# when it is read, so it is read again now that the wires are in
read_sdc $::env(FUNC_SDC)
stage_log [format "hold_breakdown: hold WNS %.1f ps at BC, %.1f ps at WC" \
  [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]]

# Area and utilization
proc area {master} {
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set delay_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cell_count
  set cell_area [expr {$cell_area + [area $master]}]
  set name [$inst getName]
  if {[regexp $delay_pattern $name]} {
    dict set delay_insts $name $inst
  } elseif {[string match HB* [$master getName]]} {
    error "hold_breakdown: $name is a delay cell ([$master getName]) that no hold stage names so"
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
stage_log "hold_breakdown: [dict size $delay_insts] delay and hold cells of $cell_count standard cells"

# Stage of each cell: the first stage database that holds its name, and the
# name that each pass gives
set stage_labels {
  grt_cells   "delay-cell pass, global routing"
  grt_resizer "resizer, global routing"
  eco         "ECO"
}
set stage_of {}
dict for {name inst} $delay_insts {
  if {[dict exists $grt_names $name]} {
    if {[string match hold_cell* $name]} {
      dict set stage_of $name grt_cells
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      dict set stage_of $name grt_resizer
    } else {
      error "hold_breakdown: $name is in [file tail $grt_odb], but no pass at global routing gives that name"
    }
  } elseif {[dict exists $eco_names $name]} {
    if {[string match hold_cell* $name]} {
      error "hold_breakdown: $name is named by the delay-cell pass but first appears in [file tail $eco_odb]"
    }
    dict set stage_of $name eco
  } else {
    error "hold_breakdown: $name is in neither [file tail $grt_odb] nor [file tail $eco_odb]"
  }
}

# Follow a cell's output through further delay and hold cells to the pins it
# drives
proc end_pins {name} {
  global end_memo delay_insts
  if {[dict exists $end_memo $name]} { return [dict get $end_memo $name] }
  set output [get_pins -quiet $name/Y]
  if {$output eq "" || [$output net] eq "NULL"} { error "hold_breakdown: $name drives no net" }
  set found {}
  set iterator [[$output net] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin eq $output} continue
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "output"} { lappend found $pin }
      continue
    }
    if {![$pin is_load]} continue
    set load_name [get_full_name [$pin instance]]
    if {[dict exists $delay_insts $load_name]} {
      lappend found {*}[end_pins $load_name]
    } else {
      lappend found $pin
    }
  }
  $iterator finish
  if {![llength $found]} { error "hold_breakdown: $name reaches no pin" }
  dict set end_memo $name $found
  return $found
}

# Class of a pin: a register, macro or port pin, or comb for logic
proc pin_class {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  set port [get_property $pin lib_pin_name]
  switch -glob -- $cell {
    fakeram7_2048x39 { return data_macro }
    fakeram7_256x34 - fakeram_256x64 { return tag_macro }
    ICG* { return [expr {$port in {ENA SE} ? "gate" : "other"}] }
  }
  if {[$inst find_pin CLK] eq "NULL"} { return comb }
  if {[string match SDFH* $cell] && $port eq "SI"} { return scan }
  if {$port eq "D"} { return data }
  return reg_other
}
set class_labels {
  scan       "scan input (SI)"
  data       "register data input (D)"
  reg_other  "other register input"
  gate       "clock gate enable"
  data_macro "data macro input"
  tag_macro  "tag or sharer macro input"
  port       "output port"
  other      "other"
}

set end_memo {}
set end_of {}
set timed_ends {}
set logic_ends {}
set count 0
dict for {name inst} $delay_insts {
  set pins [end_pins $name]
  dict set end_of $name $pins
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {[pin_class $pin] eq "comb"} { dict set logic_ends $pin_name $pin } else { dict set timed_ends $pin_name $pin }
  }
  if {[incr count] % 2000 == 0} { stage_log "hold_breakdown: traced $count cells" }
}
stage_log "hold_breakdown: [dict size $timed_ends] register, macro and port pins, [dict size $logic_ends] logic pins at the chain ends"

# Clock buffers and gates from a clock pin up to the port, memoized by net
proc clock_chain {net} {
  global chain_memo
  set key [$net getName]
  if {[dict exists $chain_memo $key]} { return [dict get $chain_memo $key] }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set chain {}
  if {$driver ne ""} {
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "hold_breakdown: clock driver [$driver getName] has no clock input" }
    set chain [linsert [clock_chain [$input getNet]] 0 [$driver getName]]
  }
  dict set chain_memo $key $chain
  return $chain
}
set chain_memo {}

# Clock latency of a register's clock pin at a corner, midway between its
# early and late arrival as the port budgets count it, in ps
proc clock_pin {pin} {
  if {[get_property $pin lib_pin_name] in {CLK clk}} { return $pin }
  foreach name {CLK clk} {
    set found [[$pin instance] find_pin $name]
    if {$found ne "NULL"} { return $found }
  }
  error "hold_breakdown: [get_full_name [$pin instance]] has no clock pin"
}
proc latency {pin clock_name corner} {
  global latency_memo
  set key "[get_full_name $pin] $clock_name $corner"
  if {[dict exists $latency_memo $key]} { return [dict get $latency_memo $key] }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { set edge rise }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times $clock_name $corner]} { error "hold_breakdown: no $clock_name arrival at $corner at [get_full_name $pin]" }
  dict set latency_memo $key [expr {[dict get $times $clock_name $corner] * 1e12}]
  return [dict get $latency_memo $key]
}
set latency_memo {}

# Early latency of a clock pin at BC, as the hold check launches from it, in ps
proc early_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { set edge rise }
  set key [list $clock_name BC $edge]
  set times [::clock_arrival::edges $vertex $edge min]
  if {![dict exists $times $key]} { error "hold_breakdown: no early $clock_name arrival at BC at [get_full_name $pin]" }
  return [expr {[dict get $times $key] * 1e12}]
}

# Cause of a later capture clock: what the capture clock path holds and the
# launch clock path does not
proc skew_cause {launch_clock capture_clock launch_chain capture_chain} {
  if {$launch_clock ne $capture_clock} { return crossing }
  set own {}
  foreach name $capture_chain { if {$name ni $launch_chain} { lappend own $name } }
  foreach {cause pattern} {macro {^macro_clk_delay} skew {^clk(skew|early)_} trunk {^clktrunk_}} {
    foreach name $own { if {[regexp $pattern $name]} { return $cause } }
  }
  return tree
}
set cause_labels {
  crossing "cfg_clk and clk crossing"
  macro    "data macro clock delay"
  skew     "useful-skew or early-leaf buffer"
  trunk    "corner trunk"
  tree     "none of these (tree skew)"
}

# Launch and capture clocks of each path
proc path_figures {end} {
  set path [$end path]
  set start [$path start_path]
  if {$start eq "NULL"} { error "hold_breakdown: the path to [get_full_name [$end pin]] has no start" }
  set start_pin [$start pin]
  set figures [dict create end [get_full_name [$end pin]] end_class [pin_class [$end pin]] \
    slack [expr {[$end slack] * 1e12}] start [get_full_name $start_pin]]
  if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> launch_clock]} {
    error "hold_breakdown: cannot read the launch clock of the path to [get_full_name [$end pin]]"
  }
  set capture_path [$end target_clk_path]
  if {$capture_path eq "NULL" || [[$capture_path pin] is_top_level_port]} {
    dict set figures kind output
    return $figures
  }
  set capture_pin [$capture_path pin]
  set capture_clock [get_name [$end target_clk]]
  set capture [latency $capture_pin $capture_clock BC]
  dict set figures capture_pin [get_full_name $capture_pin]
  dict set figures capture $capture

  # An input port launches at its input delay, which counts from a register
  # near the mean arrival
  if {[$start_pin is_top_level_port]} {
    set period [expr {[get_property [get_clocks $launch_clock] period] * 1e-12}]
    set arrival [$start arrival]
    set launch [expr {($arrival - $period * floor($arrival / $period + 1e-9)) * 1e12}]
    dict set figures kind input
    dict set figures launch $launch
    dict set figures skew [expr {$capture - $launch}]
    return $figures
  }

  set launch_pin [clock_pin $start_pin]
  set launch [latency $launch_pin $launch_clock BC]
  set launch_net [[sta::sta_to_db_pin $launch_pin] getNet]
  set capture_net [[sta::sta_to_db_pin $capture_pin] getNet]
  dict set figures start [get_full_name $launch_pin]
  dict set figures kind register
  dict set figures launch $launch
  dict set figures skew [expr {$capture - $launch}]
  # The check's own skew: its required time less the hold time, against the
  # early launch, so OCV derating off the common clock path, CRPR and the
  # uncertainty are in it
  set required [expr {([$end data_required_time] - [$end margin] - [[$end target_clk_edge] time]) * 1e12}]
  dict set figures check_skew [expr {$required - [early_latency $launch_pin $launch_clock]}]
  dict set figures skew_wc [expr {[latency $capture_pin $capture_clock WC] - [latency $launch_pin $launch_clock WC]}]
  dict set figures same_leaf [expr {$launch_net eq $capture_net}]
  dict set figures cause [skew_cause $launch_clock $capture_clock [clock_chain $launch_net] [clock_chain $capture_net]]
  return $figures
}

# Worst hold path at BC to each register, macro and port pin, then through
# each logic pin. The timer frees the paths of one query at the next, so each
# path is read at once.
stage_log "hold_breakdown: timing the paths to the register, macro and port pins at BC"
set figures_of {}
foreach end [find_timing_paths -path_delay min -corner BC -to [dict values $timed_ends] \
  -group_path_count 1000000 -endpoint_path_count 1] {
  dict set figures_of [get_full_name [$end pin]] [path_figures $end]
}
stage_log "hold_breakdown: [dict size $figures_of] of them have a hold check"
set count 0
dict for {pin_name pin} $logic_ends {
  set ends [find_timing_paths -path_delay min -corner BC -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends]} { dict set figures_of $pin_name [path_figures [lindex $ends 0]] }
  if {[incr count] % 500 == 0} { stage_log "hold_breakdown: timed the paths through $count of [dict size $logic_ends] logic pins" }
}

# Protected pin of each cell: the chain end with the worst hold path at BC
set cells {}
set mixed 0
set through_logic 0
set unchecked 0
dict for {name pins} $end_of {
  set worst ""
  set classes {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    dict set classes [pin_class $pin] 1
    if {![dict exists $figures_of $pin_name]} continue
    set figures [dict get $figures_of $pin_name]
    if {$worst eq "" || [dict get $figures slack] < [dict get $worst slack]} {
      set worst $figures
      set worst_pin $pin
    }
  }
  if {[dict size $classes] > 1} { incr mixed }
  if {$worst eq ""} {
    # No hold check behind the cell: class by its chain ends alone
    incr unchecked
    set class [lindex [dict keys $classes] 0]
    if {[dict size $classes] > 1 || $class eq "comb"} { set class other }
    dict set cells $name [dict create class $class kind none]
    continue
  }
  set class [pin_class $worst_pin]
  if {$class eq "comb"} {
    incr through_logic
    set class [dict get $worst end_class]
    if {$class eq "comb"} { set class other }
  }
  dict set cells $name [dict merge $worst [dict create class $class]]
}
dict for {name cell} $cells {
  if {![dict exists $class_labels [dict get $cell class]]} { error "hold_breakdown: $name falls in no class" }
}
stage_log "hold_breakdown: [dict size $cells] cells classified"

# Report
set bins {0 20 40 60 100}
proc bin_of {skew} {
  set index 0
  foreach edge $::bins {
    if {$skew <= $edge} { return $index }
    incr index
  }
  return $index
}
set bin_labels {"<=0" "0-20" "20-40" "40-60" "60-100" ">100"}
set out [open $report_file w]
puts $out "Delay and hold cells of $odb_file"
puts $out "Hold corner BC with $spef_dir/FF.spef, WC with $spef_dir/SS.spef, constraints $::env(FUNC_SDC)"
puts $out [format "Hold WNS: %.1f ps at BC, %.1f ps at WC" [sta::worst_slack -min -corner BC] [sta::worst_slack -min -corner WC]]
puts $out ""
set delay_area 0.0
dict for {name inst} $delay_insts { set delay_area [expr {$delay_area + [area [$inst getMaster]]}] }
puts $out [format "Standard cells:         %d, %.1f um2" $cell_count $cell_area]
puts $out [format "Macros:                 %.1f um2" $macro_area]
puts $out [format "Core:                   %.1f um2" $core_area]
puts $out [format "Utilization:            %.2f%% (standard cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "Delay and hold cells:   %d (%.1f%% of the standard cells), %.1f um2 (%.1f%% of the standard-cell area)" \
  [dict size $delay_insts] [expr {100.0 * [dict size $delay_insts] / $cell_count}] $delay_area [expr {100 * $delay_area / $cell_area}]]
puts $out ""
puts $out "Stage: a cell whose name is in [file tail $grt_odb] was placed at global routing, by the delay-cell pass"
puts $out "(hold_cell<n>) or the resizer (hold<n>); a cell first in [file tail $eco_odb] was placed by the ECO."
puts $out "Class: the pin at the end of the cell's chain of delay and hold cells with the worst hold path at BC;"
puts $out "where that pin is a logic input, the endpoint of the worst hold path through it."
puts $out ""

# Class by stage
set header [format "%-28s" Class]
dict for {stage label} $stage_labels { append header [format " %14s" $stage] }
append header [format " %8s %10s" Total "Area um2"]
puts $out $header
set column_totals {}
dict for {class label} $class_labels {
  set line [format "%-28s" $label]
  set total 0
  set class_area 0.0
  dict for {stage stage_label} $stage_labels {
    set n 0
    dict for {name cell} $cells {
      if {[dict get $cell class] eq $class && [dict get $stage_of $name] eq $stage} {
        incr n
        set class_area [expr {$class_area + [area [[dict get $delay_insts $name] getMaster]]}]
      }
    }
    append line [format " %14d" $n]
    dict incr column_totals $stage $n
    incr total $n
  }
  append line [format " %8d %10.1f" $total $class_area]
  puts $out $line
}
set line [format "%-28s" Total]
dict for {stage label} $stage_labels { append line [format " %14d" [dict get $column_totals $stage]] }
append line [format " %8d %10.1f" [dict size $cells] $delay_area]
puts $out $line
puts $out ""
puts $out "Stages: [join [lmap {stage label} $stage_labels { string cat "$stage = $label" }] {; }]"
puts $out "Cells whose chain ends in more than one class: $mixed"
puts $out "Cells classed through logic: $through_logic"
puts $out "Cells without a hold check behind them: $unchecked"
puts $out ""

# Skew by class, for paths between registers and macros
proc count_bins {skews} {
  set counts [lrepeat [expr {[llength $::bins] + 1}] 0]
  foreach skew $skews {
    set index [bin_of $skew]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  return $counts
}
proc median {values} {
  if {![llength $values]} { return "-" }
  return [format %.1f [lindex [lsort -real $values] [expr {[llength $values] / 2}]]]
}
puts $out "Capture minus launch clock arrival at BC (ps), cells on paths between registers or macros, by class."
puts $out "Each arrival is midway between the early and late arrival at the clock pin. Check is the median skew"
puts $out "that the hold check sees: late capture less early launch, less CRPR, plus the hold uncertainty."
set header [format "%-28s" Class]
foreach label $bin_labels { append header [format " %7s" $label] }
append header [format " %8s %8s %9s %10s %11s" Median Check "Same leaf" "From input" "To output"]
puts $out $header
dict for {class label} $class_labels {
  set skews {}
  set checks {}
  set same 0
  set inputs 0
  set outputs 0
  dict for {name cell} $cells {
    if {[dict get $cell class] ne $class} continue
    switch [dict get $cell kind] {
      input { incr inputs; continue }
      output { incr outputs; continue }
      none continue
    }
    lappend skews [dict get $cell skew]
    lappend checks [dict get $cell check_skew]
    incr same [dict get $cell same_leaf]
  }
  set line [format "%-28s" $label]
  foreach n [count_bins $skews] { append line [format " %7d" $n] }
  set share [expr {[llength $skews] ? [format "%.1f%%" [expr {100.0 * $same / [llength $skews]}]] : "-"}]
  append line [format " %8s %8s %9s %10d %11d" [median $skews] [median $checks] $share $inputs $outputs]
  puts $out $line
}
puts $out ""

# Paths from input ports
puts $out "Capture clock arrival minus the input port's launch at BC (ps), cells on paths from input ports, by class"
set header [format "%-28s" Class]
foreach label $bin_labels { append header [format " %7s" $label] }
append header [format " %8s" Median]
puts $out $header
dict for {class label} $class_labels {
  set skews {}
  dict for {name cell} $cells {
    if {[dict get $cell class] eq $class && [dict get $cell kind] eq "input"} { lappend skews [dict get $cell skew] }
  }
  if {![llength $skews]} continue
  set line [format "%-28s" $label]
  foreach n [count_bins $skews] { append line [format " %7d" $n] }
  append line [format " %8s" [median $skews]]
  puts $out $line
}
puts $out ""

# Trace every scan step back from its SI pin, through delay cells and
# buffers, to the flop or port that drives it
set steps {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { error "hold_breakdown: [$inst getName]/SI is open" }
  set cells_on_step 0
  set source ""
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { set source port; break }
    set master [[$driver getMaster] getName]
    if {[dict exists $delay_insts [$driver getName]] || [regexp {^(BUF|HB)} $master]} {
      if {[dict exists $delay_insts [$driver getName]]} { incr cells_on_step }
      set net [[$driver findITerm A] getNet]
      continue
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} { error "hold_breakdown: the scan input of [$inst getName] is driven by [$driver getName] ($master)" }
    set source [expr {[$clock getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "other"}]
    break
  }
  if {$source eq ""} { error "hold_breakdown: cannot trace the scan input of [$inst getName]" }
  dict lappend steps $source $cells_on_step
}
puts $out "Scan steps of the design, by the clock leaves of the flop that drives SI and the flop that owns it"
puts $out [format "%-28s %8s %15s %8s" Step Steps "With delay cells" Cells]
foreach {source label} {same "same leaf" other "different leaves" port "from a scan_in port"} {
  set counts [expr {[dict exists $steps $source] ? [dict get $steps $source] : {}}]
  set with 0
  foreach n $counts { if {$n > 0} { incr with } }
  puts $out [format "%-28s %8d %15d %8d" $label [llength $counts] $with [tcl::mathop::+ 0 {*}$counts]]
}
puts $out ""

# Scan cells by step and corner
puts $out "Scan input cells on steps between flops, capture minus launch (ps), midway arrivals at BC and WC,"
puts $out "and as the hold check at BC sees it"
set header [format "%-28s" Step]
foreach label $bin_labels { append header [format " %7s" $label] }
append header [format " %8s %8s" Median Total]
puts $out $header
foreach {key corner} {skew BC check_skew "BC check" skew_wc WC} {
  foreach {leaf label} {1 "same leaf" 0 "different leaves"} {
    set skews {}
    dict for {name cell} $cells {
      if {[dict get $cell class] ne "scan" || [dict get $cell kind] ne "register" || [dict get $cell same_leaf] != $leaf} continue
      lappend skews [dict get $cell $key]
    }
    set line [format "%-28s" "$label, $corner"]
    foreach n [count_bins $skews] { append line [format " %7d" $n] }
    append line [format " %8s %8d" [median $skews] [llength $skews]]
    puts $out $line
  }
}
puts $out ""

# Causes of a later capture clock in the functional classes
puts $out "Functional cells on paths between registers or macros whose capture clock is later at BC, by what the"
puts $out "capture clock path holds and the launch clock path does not"
set header [format "%-28s" Class]
dict for {cause label} $cause_labels { append header [format " %9s" $cause] }
append header [format " %9s" "not later"]
puts $out $header
set cause_skews {}
dict for {class label} $class_labels {
  if {$class eq "scan"} continue
  set counts {}
  set not_later 0
  dict for {name cell} $cells {
    if {[dict get $cell class] ne $class || [dict get $cell kind] ne "register"} continue
    if {[dict get $cell skew] <= 0} { incr not_later; continue }
    dict incr counts [dict get $cell cause]
    dict lappend cause_skews [dict get $cell cause] [dict get $cell skew]
  }
  set line [format "%-28s" $label]
  dict for {cause cause_label} $cause_labels {
    append line [format " %9d" [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]]
  }
  append line [format " %9d" $not_later]
  puts $out $line
}
dict for {cause label} $cause_labels {
  set skews [expr {[dict exists $cause_skews $cause] ? [lsort -real [dict get $cause_skews $cause]] : {}}]
  if {![llength $skews]} { puts $out [format "  %-9s %s: no cells" $cause $label]; continue }
  puts $out [format "  %-9s %s: %d cells, median %.1f ps, largest %.1f ps" $cause $label [llength $skews] \
    [median $skews] [lindex $skews end]]
}
close $out

# Write one line a cell beside the report
set list_file [file rootname $report_file].cells.txt
set out [open $list_file w]
puts $out "# cell stage master class kind protected_pin slack_ps launch_pin capture_clock_pin launch_ps capture_ps skew_ps check_skew_ps skew_wc_ps same_leaf cause"
dict for {name cell} $cells {
  set fields [list $name [dict get $stage_of $name] [[[dict get $delay_insts $name] getMaster] getName] \
    [dict get $cell class] [dict get $cell kind]]
  foreach {key format} {end %s slack %.1f start %s capture_pin %s launch %.1f capture %.1f skew %.1f check_skew %.1f skew_wc %.1f same_leaf %s cause %s} {
    lappend fields [expr {[dict exists $cell $key] ? [format $format [dict get $cell $key]] : "-"}]
  }
  puts $out [join $fields " "]
}
close $out
stage_log "hold_breakdown: wrote $report_file and $list_file"
