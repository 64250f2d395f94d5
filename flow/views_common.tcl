# yasawa_l2 view sessions

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEW_WORK)
source $build_dir/orfs_vars.tcl
file mkdir $views_dir $work_dir

proc view_log {message} {
  puts "views: $message"
  flush stdout
}

# Modes, and the library lists of the corners
set modes {func shift}
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

# Factor of a derate side for one library cell, a pattern's before the global one
proc derate_factor {derates side cell} {
  set factor 1.0
  foreach {derate_side pattern value} $derates {
    if {$derate_side ne $side} continue
    if {$pattern eq ""} {
      set factor $value
    } elseif {[string match $pattern $cell]} {
      return $value
    }
  }
  return $factor
}

# Copy a library of the kit for a view session
# Every copy drops the condition on the enabled clock arc of each ICG, as the
# sign-off timing does, because OpenSTA passes no clock edge through a clock
# gate whose ENA or SE is held at 1. A copy for the early or late side of
# on-chip variation also scales each cell's delay tables by its derate and
# takes the side into its library name. The copy goes to a private name first,
# since parallel sessions write the same file.
proc library_copy {source side derates} {
  set stem [file rootname [file tail [string map {.gz ""} $source]]]
  set target $::work_dir/lib/[expr {$side eq "" ? $stem : "${stem}_$side"}].lib
  file mkdir [file dirname $target]
  set in [open [expr {[string match *.gz $source] ? "|gzip -dc $source" : $source}]]
  set out [open $target.[pid] w]
  set library ""
  set factor 1.0
  set pin ""
  set group ""
  set table 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\s*library\s*\(\s*"?)([^")\s]+)(.*)$} $line -> head library tail] && $side ne ""} {
      set line $head${library}_$side$tail
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell] && $side ne ""} {
      set factor [derate_factor $derates $side $library/$cell]
    }
    regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
    regexp {^\s*(\w+)\s*\(\s*\)\s*\{} $line -> group
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set table 1 }
    if {$table && [regexp {^\s*\}} $line]} { set table 0 }
    if {$pin eq "GCLK" && $group eq "timing" && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $line -> indent]} {
      set line $indent
      incr dropped
    }
    if {$table && $factor != 1.0 && ![regexp {index_\d} $line] && [string first \" $line] >= 0} {
      set parts [split $line \"]
      for {set i 1} {$i < [llength $parts]} {incr i 2} {
        lset parts $i [join [lmap value [split [lindex $parts $i] ,] { format %.6g [expr {[string trim $value] * $factor}] }] ", "]
      }
      set line [join $parts \"]
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $target.[pid] $target
  if {$dropped} { view_log "[file tail $target]: $dropped clock gate conditions dropped" }
  return $target
}

# Read the standard cells and macros of one corner
# The SRAM macros have a typical view only, which serves every corner. STA-1212
# is the kit's timing groups on output pins, thousands of lines of them. With
# derates, the late copies serve the max paths and the early ones the min paths.
proc read_corner_libraries {corner {derates {}}} {
  suppress_message STA 1212
  set names [dict get $::corner_libraries $corner]
  foreach lib [concat $::env($names) $::env(ADDITIONAL_LIBS)] {
    if {[llength $derates]} {
      read_liberty -max [library_copy $lib late $derates]
      read_liberty -min [library_copy $lib early $derates]
    } elseif {[string match *_SEQ_* [file tail $lib]]} {
      read_liberty [library_copy $lib "" {}]
    } else {
      read_liberty $lib
    }
  }
}

# Read a mode's constraints with the clock tree built, as sign-off times them
proc read_mode {sdc} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
