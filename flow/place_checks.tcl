# yasawa_l2 placement gate

set failures {}
set block [ord::get_db_block]

# Fail on a constraint that matches nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|no match|matches no|no valid objects)} $line]} {
    lappend failures "sdc: $line"
  }
}

# Tie cell behind a pin or port, through buffers
proc tied_constant {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm $pin] getNet]
  } else {
    return 0
  }
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} { return 1 }
    if {![regexp {^(BUF|HB)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Fail on an unconstrained endpoint or an unclocked register. An output tied
# to a constant has no path to constrain, so it is listed and passed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set listing ""
set constants {}
set reported 0
set listed 0
foreach line [split $setup_messages "\n"] {
  if {[regexp -nocase {There (?:are|is) (\d+) unconstrained endpoints?} $line -> reported]} { set listing unconstrained; continue }
  if {[regexp -nocase {no clock|not clocked|loop|multiple clock} $line]} {
    set listing ""
    lappend failures "check_setup: $line"
    continue
  }
  if {[regexp {^Warning} $line]} { set listing ""; continue }
  if {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    incr listed
    set plain [string map {\\ ""} $endpoint]
    if {[tied_constant $endpoint] || [tied_constant $plain]} {
      lappend constants $plain
    } else {
      lappend failures "check_setup: $plain is unconstrained"
    }
  }
}
if {$listed != $reported} {
  lappend failures "check_setup: $reported unconstrained endpoints reported, $listed read from its listing"
}
if {[llength $constants] > 0} {
  stage_log "place: [llength $constants] endpoints are tied constants: [join [lrange $constants 0 7] {, }][expr {[llength $constants] > 8 ? ", ..." : ""}]"
}

# Fail on a macro outside the core, off the grid or tracks, or overlapping another
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro: $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro: $name is not fixed" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $m4_origin) % $m4_pitch} {
      lappend failures "macro: pin [[$iterm getMTerm] getName] of $name is off the M4 tracks"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Fail on an open supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
    }
  }
}
if {$open_supplies > 10} { lappend failures "supply: $open_supplies supply pins in all are open" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/7_dpl_grid_$net.rpt} message]} {
    lappend failures "supply: check_power_grid on $net: $message"
  }
}

# Report
if {[llength $failures] > 0} {
  foreach failure $failures { puts "FAIL $failure" }
  error "place: [llength $failures] checks failed"
}
stage_log "place: constraints, endpoints, macros and supplies pass"
