# yasawa_l2 clock gate cloning

# Split the sinks of each clock gate into groups of at most
# gate_group_size registers within gate_group_span um, and give every group a
# copy of the gate next to it. Synthesis leaves one gate per enable, and the
# request queue, tracker and fill buffer gates each clock 150 to 300 registers
# spread over the data row, whose long leaf nets broke the clock slew limit.
set gate_group_size 32
set gate_group_span 30.0

proc split_sinks {sinks} {
  global gate_group_size gate_group_span
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $gate_group_size && [um $width] <= $gate_group_span && [um $height] <= $gate_group_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  incr gate_count
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_sinks $sinks]
  if {[llength $groups] < 2} continue

  # Keep the gate on the first group, and clone it for the rest
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$number == 0} {
      set clone $gate
    } else {
      set name "[$gate getName]_clone_$number"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$number"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
  }
}
stage_log "cts: $clone_count copies of $gate_count clock gates"
