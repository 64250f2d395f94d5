# yasawa_l2 common stage procedures

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl

# Keep the caller's SDC over the one recorded at synthesis
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : ""}]
source $build_dir/orfs_vars.tcl
if {$func_sdc ne ""} { set ::env(FUNC_SDC) $func_sdc }

set_thread_count $thread_count

proc stage_log {message} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $message"
  flush stdout
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master, sorted by the index that pattern captures from the name
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [string map {\\ ""} [$inst getName]] -> index]} {
      error "macro [$inst getName] does not match $pattern"
    }
    lappend found [list $index $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] { lappend sorted [lindex $pair 1] }
  return $sorted
}

proc data_macros {} { return [macros_of $::data_master {g_data_ram\[(\d+)\]}] }
proc tag_macros {} { return [macros_of $::tag_master {g_tag_ram\[(\d+)\]}] }
proc sharer_macros {} { return [macros_of $::sharer_master {(u_sharer_ram)}] }

# Libraries of both corners, parasitics and the functional constraints
proc load_timing {} {
  source $::env(PLATFORM_TCL)
  define_corners WC BC
  foreach corner {WC BC} {
    foreach lib $::env(${corner}_LIB_FILES) { read_liberty -corner $corner $lib }
  }
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  set ::sdc_messages [utl::teeStringEnd]
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  stage_log "wrote $::build_dir/$name.odb"
}

# Fail when a scan input has dropped out of hold timing
proc check_scan_hold_timed {stage} {
  if {![llength [find_timing_paths -path_delay min -to [get_pins */SI] -group_path_count 1 -endpoint_path_count 1]]} {
    error "$stage: the scan inputs are no longer timed for hold"
  }
}
