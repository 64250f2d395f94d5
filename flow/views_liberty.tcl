# yasawa_l2 timing model of one mode and corner

source [file dirname [info script]]/views_common.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $views_dir/yasawa_l2_$corner.spef
set name yasawa_l2_${mode}_$corner

# Split the constraints
# write_timing_model leaves the derates out, so copies of the libraries and of
# the parasitics carry them instead. The driving cells stay out as well,
# because write_timing_model adds the clock port's driver to every arc and the
# chip level adds its own drivers.
# A clock on several ports becomes one clock for each port, because
# write_timing_model relates every port arc of a clock to each of its source
# pins. With scan_clk on both clk and cfg_clk, the ports of the clk registers
# got copies of their arcs on cfg_clk, whose small load gives it an earlier
# arrival at the chip level, so their hold and setup read up to 35 ps too low.
set in [open constraints/$mode.sdc]
set lines [split [read $in] \n]
close $in
set kept {}
set derates {}
set net_derates {early 1.0 late 1.0}
set drivers 0
set split_clocks {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers
  } elseif {[regexp {^\s*create_clock\s} $line]} {
    if {![regexp {^\s*create_clock\s+-name\s+(\S+)\s+([^\[\]]*)\[get_ports\s+(\{[^\}]*\}|[^\s\[\]]+)\]\s*$} $line -> clock options ports]} {
      error "cannot split this clock by port: $line"
    }
    set ports [lindex $ports 0]
    if {[llength $ports] == 1} {
      lappend kept $line
      continue
    }
    foreach port $ports {
      set port_clock [expr {$port eq [lindex $ports 0] ? $clock : "${clock}_$port"}]
      lappend kept "create_clock -name $port_clock $options\[get_ports $port\]"
      lappend split_clocks $port_clock
    }
  } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
    if {![regexp {^\s*set_timing_derate\s+-(early|late)(\s+-cell_delay)?\s+([0-9.]+)(\s+\[get_lib_cells\s+([^\]\s]+)\])?\s*$} $line -> side cells_only factor - pattern]} {
      error "cannot carry this derate into the libraries: $line"
    }
    lappend derates $side $pattern $factor
    if {$cells_only eq "" && $pattern eq ""} { dict set net_derates $side $factor }
  } else {
    lappend kept $line
  }
}
if {![llength $derates]} { error "constraints/$mode.sdc sets no derate" }
set model_sdc $work_dir/${name}_model.sdc
set out [open $model_sdc w]
puts -nonewline $out [join $kept \n]
close $out
view_log "$name: $drivers set_driving_cell lines left out, clocks split by port: [expr {[llength $split_clocks] ? $split_clocks : "none"}]"
view_log "$name: cell derates $derates, net derates $net_derates"

# Copy the parasitics with every resistance scaled by a net derate
# A wire's delay follows its resistance, while the load on its driver stays.
proc scaled_spef {source target factor} {
  set in [open $source]
  set out [open $target.[pid] w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
    } elseif {$section eq "*RES" && [llength [set fields [regexp -all -inline {\S+} $line]]] == 4} {
      lset fields 3 [format %.6g [expr {[lindex $fields 3] * $factor}]]
      set line [join $fields]
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $target.[pid] $target
}

read_corner_libraries $corner $derates
read_db $build_dir/final.odb
read_mode $model_sdc
set side_spefs {}
foreach {side analysis} {late -max early -min} {
  set side_spef $work_dir/${name}_$side.spef
  scaled_spef $spef $side_spef [dict get $net_derates $side]
  read_spef $analysis $side_spef
  dict set side_spefs $analysis $side_spef
}
view_log "$name: read the routed database, the constraints and $spef"

# Measure the early clock-to-output of each output against the late one
# write_timing_model keeps only the late clock-to-output, which would read hold
# at the chip level too well. The model for min analysis shifts each output's
# delay tables by this spread, taken at the constraints' output load once the
# design is timed. Each clock pin gets its own spread, read from the clock
# source in the tags of the paths that reach the output.
sta::worst_slack_cmd max
set arrivals {}
foreach port [all_outputs] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\mclk_src (\S+)} [$path tag] -> source]} continue
        set key [list [get_full_name $port] $source $edge $side]
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $arrivals $key]} { set time [tcl::mathfunc::$side $time [dict get $arrivals $key]] }
        dict set arrivals $key $time
      }
      $paths finish
    }
  }
}
set spread {}
dict for {key late} $arrivals {
  lassign $key pin source edge side
  if {$side ne "max" || ![dict exists $arrivals [list $pin $source $edge min]]} continue
  dict set spread $pin $source $edge [expr {[dict get $arrivals [list $pin $source $edge min]] - $late}]
}
set spreads {}
dict for {pin sources} $spread {
  dict for {source edges} $sources { lappend spreads {*}[dict values $edges] }
}
view_log "$name: [dict size $spread] outputs, [llength $spreads] arcs and edges, early clock-to-output [format %.1f [tcl::mathfunc::max {*}$spreads]] to [format %.1f [tcl::mathfunc::min {*}$spreads]] ps from the late one"

# Measure the early load of each input
# write_timing_model gives every input its late capacitance. The kit's pin
# capacitance ranges put the early one 8% lower on the clock pins, so the chip's
# clock driver would read 5 ps slow at SS on every early path into the min model.
set early_loads {}
set scene [sta::cmd_scene]
foreach port [all_inputs] {
  set net [[[sta::find_pin [get_full_name $port]] term] net]
  if {$net eq "NULL"} continue
  set early [expr {[$net capacitance $scene min] * 1e15}]
  set late [expr {[$net capacitance $scene max] * 1e15}]
  dict set early_loads [get_full_name $port] [list $early $late]
}
view_log "$name: early loads of [dict size $early_loads] inputs measured"

# Take the output load off before writing the model
# write_timing_model times the outputs without the constraints' load, but the
# reduced parasitics keep set_load until the SPEF is read again. Each
# clock-to-output table then counted the output driver's delay into 5 fF twice,
# 12 to 15 ps at SS, in the max and the min model alike.
set_load 0 [all_outputs]
dict for {analysis side_spef} $side_spefs {
  read_spef $analysis $side_spef
  file delete $side_spef
}
view_log "$name: read the parasitics again without the output load"

# Write the model
write_timing_model -library_name $name -cell_name yasawa_l2 $work_dir/$name.lib

# Declare the supplies as supply pins
# write_timing_model lists VDD and VSS as data inputs of no capacitance.
set in [open $work_dir/$name.lib]
set text [read $in]
close $in
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "$name.lib has no nom_voltage" }
set maps {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![llength [$net getBTerms]]} continue
  set type [expr {[$net getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
  set supply [$net getName]
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }"
  if {![regsub $pattern $text $group text]} { error "$name.lib has no pin $supply" }
  lappend maps "  voltage_map ($supply, [expr {$type eq "primary_power" ? $voltage : 0}]);"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1[join $maps \n]\n" text

# Mark the model as an estimate
set note "estimate: the SRAM macros have a typical timing view only"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} { error "$name.lib has no comment attribute" }

# Write the models for max and min analysis
foreach side {max min} {
  set lines {}
  set pin ""
  set related ""
  set timing_type ""
  set table ""
  foreach line [split [string map [list "library ($name)" "library (${name}_$side)"] $text] \n] {
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[dict exists $early_loads $pin] && [regexp {^(\s*capacitance : )([0-9.]+)(;)$} $line -> head load tail]} {
      lassign [dict get $early_loads $pin] early late
      if {abs($load - $late) > 0.01} { error "$name.lib gives $pin $load fF, its late load is [format %.4f $late] fF" }
      if {$side eq "min"} { set line $head[format %.4f $early]$tail }
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> timing_type
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
      if {$timing_type in {rising_edge falling_edge} && ![dict exists $spread $pin $related $table]} {
        error "no early clock-to-output measured for the $related to $pin arc, $table"
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    }
    if {$side eq "min" && $table ne "" && [dict exists $spread $pin $related $table] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set shift [dict get $spread $pin $related $table]
      set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
    }
    lappend lines $line
  }
  set out [open $views_dir/${name}_$side.lib w]
  puts $out "/* yasawa_l2 timing model for $side analysis, mode $mode, corner $corner"
  puts $out "   Generated by flow/views_liberty.tcl with write_timing_model from the routed database"
  puts $out "   and its extracted parasitics, with the constraints' derates on cell and wire delays."
  puts $out "   The SRAM macros have a typical timing view only, so every figure of a path through"
  puts $out "   them is an estimate. Read ${name}_max.lib with read_liberty -max and ${name}_min.lib"
  puts $out "   with -min, and give the instance no derate of its own. */"
  puts -nonewline $out [join $lines \n]
  close $out
  view_log "wrote ${name}_$side.lib"
}
