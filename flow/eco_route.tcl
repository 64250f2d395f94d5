# yasawa_l2 ECO procedures, shared by the ECO and its later sessions

# Estimate from placement first, so that the resizer estimates the nets it
# changes from placement. Left to the global router, which holds no usable
# routes for a detail-routed database, it stops with RSZ-0074.
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {WC BC} { read_spef -corner $corner $spef }
  # Read the constraints again, so the port budgets count from the extracted clock arrivals
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

proc corner_slacks {} {
  set slacks {}
  foreach corner {WC BC} {
    dict set slacks $corner [list \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $slacks
}

proc log_slacks {label slacks} {
  dict for {corner values} $slacks {
    stage_log [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner {*}$values]
  }
}

proc unroute {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
  }
  return $count
}

# Hold every routed net as special wiring while the touched nets are routed.
# The router then works on the unrouted nets alone, where it would otherwise
# rip up and route the whole die again (over half an hour on 4 threads). It
# reads no regular wire of a special net and destroys it on writing, so each
# wire is detached and kept, and the net gets its shapes as special boxes,
# which the router keeps clear of. Its global route is deleted, since the
# router stops with DRT-0218 on the global route of a special net, and the
# stored access points are cleared, since it stops with DRT-0300 on writing
# back a held pin's. The held nets keep no global route or access point.
proc hold_routed_nets {} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }
  return $held
}

proc release_held_nets {held} {
  foreach item $held {
    lassign $item net wire
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
    $net clearSpecial
  }
}
