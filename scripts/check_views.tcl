# yasawa_l2 view consistency

package require json
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/views_common.tcl
set signoff_dir $::env(SIGNOFF_OUT)
set check_dir $::env(CHECK_DIR)
set step $::env(CHECK_STEP)
file mkdir $check_dir

proc check_log {message} {
  puts "check_views: $message"
  flush stdout
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_text {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

set report [json::json2dict [read_text $signoff_dir/report.json]]
set figures [dict get $report figures]

# Compare the inputs with the files that the sign-off run judged
if {$step eq "inputs"} {
  set failed 0
  foreach {file view} [list $build_dir/final.odb "" $build_dir/final.gds $views_dir/yasawa_l2.gds] {
    set judged [dict filter [dict get $report inputs] key */[file tail $file]]
    if {[dict size $judged] != 1} { error "report.json lists [dict size $judged] inputs named [file tail $file]" }
    foreach path [concat $file $view] {
      set hash [lindex [exec sha256sum $path] 0]
      if {$hash eq [lindex [dict values $judged] 0]} {
        check_log "$path is the [dict keys $judged] that sign-off judged"
      } else {
        check_log "FAIL: $path differs from the [dict keys $judged] that sign-off judged"
        set failed 1
      }
    }
  }
  exit $failed
}

# Collect the session results into one table
if {$step eq "summary"} {
  set failed 0
  set rows {}
  foreach mode $modes {
    foreach corner [dict keys $corner_libraries] {
      foreach side {netlist abstract} {
        set path $check_dir/${mode}_${corner}_$side.tsv
        if {![file exists $path] || ![string match "*\nend\n" [read_text $path]]} {
          check_log "FAIL: $mode $corner $side did not finish ($path)"
          set failed 1
          continue
        }
        foreach line [split [string trim [read_text $path]] \n] {
          if {$line eq "end"} continue
          lassign [split $line \t] figure signoff view difference verdict
          lappend rows [format "%-6s %-3s %-9s %-34s %9s %9s %7s  %s" $mode $corner $side $figure $signoff $view $difference $verdict]
          if {$verdict ne "pass"} { set failed 1 }
        }
      }
    }
  }
  puts [format "%-6s %-3s %-9s %-34s %9s %9s %7s  %s" mode corner view figure sign-off view diff verdict]
  puts [join $rows \n]
  check_log [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

# Timing sessions of one mode and corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name ${mode}_$corner
set limit_ps [expr {0.02 * [dict get $figures period_ns] * 1000.0}]
set rows {}
set failed 0

proc worst_ps {side} {
  return [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# Record one figure against sign-off's
proc compare {figure signoff_ps view_ps} {
  if {$view_ps eq ""} {
    set row [list $figure [format %.1f $signoff_ps] none - FAIL]
  } else {
    set difference [expr {$view_ps - $signoff_ps}]
    set verdict [expr {abs($difference) <= $::limit_ps ? "pass" : "FAIL"}]
    set row [list $figure [format %.1f $signoff_ps] [format %.1f $view_ps] [format %+.1f $difference] $verdict]
  }
  if {[lindex $row end] ne "pass"} { set ::failed 1 }
  lappend ::rows [join $row \t]
  check_log "$::name $::step: $figure sign-off [lindex $row 1] ps, view [lindex $row 2] ps, [lindex $row 3] ps, $verdict"
}

# Sign-off's worst slack of each port path, from its endpoint table
set port_slack {}
foreach line [split [read_text $signoff_dir/timing/$mode/$corner/sta.tsv] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role is_port slack endpoint startpoint
  if {$is_port} {
    set key [list $side output $endpoint]
  } elseif {[string first / $startpoint] < 0} {
    set key [list $side input $startpoint]
  } else {
    continue
  }
  set slack [expr {$slack * 1000.0}]
  if {![dict exists $port_slack $key] || $slack < [dict get $port_slack $key]} { dict set port_slack $key $slack }
}

# Ports that a set_max_delay -ignore_clock_latency bounds
# The timing model turns such a bound into a setup arc against the clock pin,
# which counts the insertion delay, so these ports stay out of the comparison.
proc bounded_ports {sdc} {
  set ports {}
  foreach command [split [string map [list "\\\n" ""] [read_text $sdc]] \n] {
    if {![regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $command]} continue
    foreach {- names} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
      foreach port $names { dict set ports $port 1 }
    }
  }
  check_log "$::name $::step: left out, bounded by set_max_delay -ignore_clock_latency: [dict keys $ports]"
  return [dict keys $ports]
}

# Pick sign-off's two worst inputs and outputs of each side, and its worst port path
proc choose_ports {bounded} {
  set ::chosen {}
  set ::worst_port {}
  foreach side {max min} {
    set worst ""
    foreach direction {input output} {
      set ranked {}
      dict for {key slack} $::port_slack {
        lassign $key key_side key_direction port
        if {$key_side ne $side || $key_direction ne $direction || $port in $bounded} continue
        lappend ranked $port $slack
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {![llength $ranked]} { error "sign-off's sta.tsv of $::name holds no $side path of an $direction port" }
      dict lappend ::chosen $side {*}[lrange [lsort -real -stride 2 -index 1 $ranked] 0 3]
    }
    dict set ::worst_port $side $worst
  }
}

# Worst slack of the paths that the arguments select, or none
proc path_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc slack_at_port {side port} {
  set selector [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  return [path_slack $side $selector [get_ports $port]]
}

proc compare_ports {bounded} {
  choose_ports $bounded
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $bounded} { lappend inputs $port }
  }
  foreach {side word} {max setup min hold} {
    set worst [path_slack $side -from $inputs]
    set to_outputs [path_slack $side -to [all_outputs]]
    if {$worst eq "" || ($to_outputs ne "" && $to_outputs < $worst)} { set worst $to_outputs }
    compare "worst port $word" [dict get $::worst_port $side] $worst
    foreach {port slack} [dict get $::chosen $side] {
      compare "$word at $port" $slack [slack_at_port $side $port]
    }
  }
}

proc finish {} {
  lappend ::rows end
  write_text $::check_dir/${::name}_$::step.tsv "[join $::rows \n]\n"
  check_log "$::name $::step: [expr {$::failed ? "FAIL" : "PASS"}]"
  exit $::failed
}

# Time the netlist with its SPEF and SDC
if {$step eq "netlist"} {
  set spef $views_dir/yasawa_l2_$corner.spef
  read_corner_libraries $corner
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_verilog $views_dir/yasawa_l2.v
  link_design yasawa_l2
  read_spef $spef
  read_mode $views_dir/yasawa_l2_$mode.sdc
  read_spef $spef
  check_log "$name netlist: read yasawa_l2.v, [file tail $spef] and yasawa_l2_$mode.sdc"

  compare "worst setup" [expr {[dict get $figures setup_slack_${name}_ns] * 1000.0}] [worst_ps max]
  compare "worst hold" [expr {[dict get $figures hold_slack_${name}_ns] * 1000.0}] [worst_ps min]
  write_sdc -no_timestamp -digits 6 $check_dir/${name}_block.sdc
  compare_ports [bounded_ports $check_dir/${name}_block.sdc]

  # Move the constraints to the top for the abstract
  # A port delay that counts from a register's clock pin inside the block
  # takes that pin's clock arrival as a number, the late one for -max and the
  # early one for -min, as the timer does. The derates stay out, because the
  # timing models carry them.
  set commands [split [string map [list "\\\n" ""] [read_text $check_dir/${name}_block.sdc]] \n]
  set moved {}
  set references 0
  foreach command $commands {
    if {[regexp {^\s*(#|$|current_design|set_timing_derate)} $command]} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command -> verb direction delay before pin after]} {
      if {[regexp {\-clock_fall|\-rise|\-fall} $command]} { error "cannot move a rise, fall or falling-clock port delay: $command" }
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set sides [regexp -all -inline {\-m(?:ax|in)\M} $before]
      if {![llength $sides]} { set sides {-max -min} }
      set before [string trim [regsub -all {\s*-m(?:ax|in)\M} $before ""]]
      foreach side $sides {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise [string range $side 1 end]]
        set arrival [sta::time_sta_ui [$path arrival]]
        set moved_delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend moved "$verb [format %.6f $moved_delay] $before $side $after"
      }
      incr references
      continue
    }
    if {[regexp {get_(pins|cells|nets)} $command]} { error "cannot move to the top: $command" }
    lappend moved $command
  }
  write_text $check_dir/${name}_top.sdc "[join $moved \n]\n"
  check_log "$name netlist: wrote ${name}_top.sdc, $references port delays moved off their reference pins"
  finish
}

# Time the abstract and the timing model under a top of one instance
if {$step eq "abstract"} {
  read_corner_libraries $corner
  set model $views_dir/yasawa_l2_${name}_max.lib
  read_liberty -max $model
  read_liberty -min $views_dir/yasawa_l2_${name}_min.lib
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $views_dir/yasawa_l2.lef] { read_lef $lef }

  # Wire every pin of the abstract to a top port of the same name
  set master [[ord::get_db] findMaster yasawa_l2]
  set directions {}
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $pin -> pin index
    dict set directions $pin [string tolower [$mterm getIoType]]
    if {$index ne ""} { dict lappend bits $pin $index }
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {pin direction} $directions {
    set range ""
    if {[dict exists $bits $pin]} {
      set indices [lsort -integer [dict get $bits $pin]]
      if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} { error "bus $pin of the abstract has gaps" }
      set range " \[[lindex $indices end]:[lindex $indices 0]\]"
    }
    lappend ports $pin
    lappend declarations "  $direction$range $pin;"
    lappend connections "    .$pin\($pin\)"
  }
  set top $check_dir/${name}_top.v
  write_text $top "module yasawa_l2_top ([join $ports {, }]);\n[join $declarations \n]\n  yasawa_l2 u_block (\n[join $connections ,\n]\n  );\nendmodule\n"
  read_verilog $top
  link_design yasawa_l2_top

  # Compare the model's ports with the abstract's pins
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set names [lmap pin [get_lib_pins yasawa_l2_${name}_max/yasawa_l2/*] { get_name $pin }]
  set buses [lsort -unique [lmap bit [lsearch -all -inline $names {*\[*}] { regsub {\[\d+\]$} $bit "" }]]
  set model_pins {}
  foreach pin $names {
    if {$pin ni $buses} { lappend model_pins $pin }
  }
  if {[lsort $lef_pins] ne [lsort $model_pins]} {
    error "the abstract's [llength $lef_pins] signal pins and the model's [llength $model_pins] ports differ"
  }
  check_log "$name abstract: [llength $lef_pins] signal pins, alike in the abstract and [file tail $model]"

  read_mode $check_dir/${name}_top.sdc
  compare_ports [bounded_ports $check_dir/${name}_top.sdc]
  finish
}

error "unknown CHECK_STEP $step"
