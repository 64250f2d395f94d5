# yasawa_l2 abstract and netlists

source [file dirname [info script]]/views_common.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]
view_log "abstract: read $build_dir/final.odb"

# Layers of each supply pin in a LEF
proc lef_supply_pins {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set found {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
      set use ""
      set layers {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*USE (\w+)} $line -> word]} {
      set use $word
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      lappend layers $layer
    } elseif {[string trim $line] eq "END $pin"} {
      if {$use in {POWER GROUND}} { dict set found $pin [lsort -unique $layers] }
      set pin ""
    }
  }
  return $found
}

# Find the grid's top layer and its stripes for each supply net
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set top_level 0
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set stripes {}
      }
      if {[$layer getRoutingLevel] == $top_level} { lappend stripes $box }
    }
  }
  if {$top_level == 0} { error "supply net [$net getName] has no grid" }
  dict set supplies [$net getName] [list $net [[lindex $stripes 0] getTechLayer] $stripes]
}

# Names of the supplies that the abstract lacks on their grid's top layer
proc missing_supply_pins {path} {
  set pins [lef_supply_pins $path]
  set missing {}
  dict for {name entry} $::supplies {
    set layer [[lindex $entry 1] getName]
    if {![dict exists $pins $name] || $layer ni [dict get $pins $name]} { lappend missing $name }
    if {[dict exists $pins $name] && [llength [dict get $pins $name]]} {
      view_log "abstract: supply pin $name on [join [dict get $pins $name] {, }]"
    } else {
      view_log "abstract: supply $name has no pin"
    }
  }
  return $missing
}

# Write the abstract, with every occupied layer as one obstruction
set lef $views_dir/yasawa_l2.lef
write_abstract_lef -bloat_occupied_layers $lef

# Give a supply without a pin on its grid's top layer one pin on every stripe
# there, so that the chip level can connect it from above
set missing [missing_supply_pins $lef]
if {[llength $missing]} {
  foreach name $missing {
    lassign [dict get $supplies $name] net layer stripes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    foreach stripe $stripes {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax]
      $bpin setPlacementStatus FIRM
    }
    view_log "abstract: added [llength $stripes] pins of $name on [$layer getName]"
  }
  write_abstract_lef -bloat_occupied_layers $lef
  set missing [missing_supply_pins $lef]
  if {[llength $missing]} { error "the abstract lacks supply pins of $missing on the grid's top layer" }
}
view_log "wrote [file tail $lef]"

# Write the netlist with and without the physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $views_dir/yasawa_l2.v
view_log "wrote yasawa_l2.v without [dict size $physical] physical-only masters: [lsort [dict keys $physical]]"
write_verilog -include_pwr_gnd $views_dir/yasawa_l2_physical.v
view_log "wrote yasawa_l2_physical.v"
