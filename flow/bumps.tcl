# yasawa_l2 bump landings and IR feed points

set bump_pitch 50.0
set bump_offset 25.0
set landing_height 16.0
set feed_offsets {-5.0 0.0 5.0}

# Land each bump on six straps of the M9 grid, not on a solid pad, because the
# deck allows no M9 wider than 2 um (M9.W.5). The bump's net takes over the
# other net's straps under the landing, and their cut ends stay 1.2 um away
# because M9.S.8 asks 1 um between facing strap ends.
set landing_straps 6
set landing_clearance 1.2
set max_m9_width 2.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Lay out the checkerboard, VDD first at the lower-left corner
# Rows are lettered from the south edge and columns numbered from the west edge.
set bumps {}
set row_letters "ABCDEFGHIJKLMNOPQRSTUVWXYZ"
for {set row 0} {$bump_offset + $row * $bump_pitch + $landing_height / 2 <= $die_height} {incr row} {
  for {set column 0} {$bump_offset + $column * $bump_pitch + $landing_height / 2 <= $die_width} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set name "[string index $row_letters $row][expr {$column + 1}]"
    lappend bumps [list $name $net [expr {$bump_offset + $column * $bump_pitch}] [expr {$bump_offset + $row * $bump_pitch}]]
  }
}
stage_log "pdn: [llength $bumps] bumps on a $bump_pitch um grid"

# Collect the M9 strap columns of both nets
set strap_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict set strap_columns [$box xMin] [list [$box xMax] $net_name]
    }
  }
}
set column_starts [lsort -integer [dict keys $strap_columns]]

# Find the grid's V8 array for a strap crossing
set landing_via NULL
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {![$box isVia]} continue
  set via [$box getBlockVia]
  if {$via eq "NULL" || [$via getBottomLayer] ne $m8 || [$via getTopLayer] ne $m9} continue
  set landing_via $via
  break
}
if {$landing_via eq "NULL"} { error "pdn: the grid has no M8-M9 via" }

# Cut a net's M9 strap and its V8 cuts out of a window. A piece left shorter
# than one M8 pitch and a strap width may hold no cut, so it goes too.
proc clear_window {net_name x_low y_low x_high y_high} {
  set m9 [[[ord::get_db] getTech] findLayer M9]
  set min_piece [dbu 7.0]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[$via getTopLayer] eq $m9} { odb::dbSBox_destroy $box }
        continue
      }
      if {[$box getTechLayer] ne $m9} continue
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $box
      if {$y_low - $y0 >= $min_piece} { odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y_low $shape $direction }
      if {$y1 - $y_high >= $min_piece} { odb::dbSBox_create $swire $m9 $x0 $y_high $x1 $y1 $shape $direction }
    }
  }
}

# Take over the straps under each landing for the bump's net, tie the new
# pieces to the M8 straps of that net, and make the landing the bump's pin
set sources [dict create VDD {} VSS {}]
set bump_rows {}
foreach bump $bumps {
  lassign $bump name net_name x y
  set y_low [dbu [expr {$y - $landing_height / 2}]]
  set y_high [dbu [expr {$y + $landing_height / 2}]]
  set keep_low [dbu [expr {$y - $landing_height / 2 - $landing_clearance}]]
  set keep_high [dbu [expr {$y + $landing_height / 2 + $landing_clearance}]]

  # Pick the run of straps centred nearest the bump
  set first -1
  for {set index 0} {$index + $landing_straps <= [llength $column_starts]} {incr index} {
    set low [lindex $column_starts $index]
    set high [lindex [dict get $strap_columns [lindex $column_starts [expr {$index + $landing_straps - 1}]]] 0]
    set offset [expr {abs(($low + $high) / 2.0 - [dbu $x])}]
    if {$first < 0 || $offset < $best} { set first $index; set best $offset }
  }
  set landing [lrange $column_starts $first [expr {$first + $landing_straps - 1}]]
  set landing_low [lindex $landing 0]
  set landing_high [lindex [dict get $strap_columns [lindex $landing end]] 0]
  if {$landing_high - $landing_low > [dbu $landing_height] || $best > ($landing_high - $landing_low) / $landing_straps} {
    error "pdn: no run of $landing_straps M9 straps fits the landing of bump $name"
  }

  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set crossings {}
  set through {}
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    if {[$box getTechLayer] eq $m8 && [$box yMin] >= $y_low && [$box yMax] <= $y_high} { lappend crossings $box }
    if {[$box getTechLayer] eq $m9 && [$box yMin] <= $y_low && [$box yMax] >= $y_high} { lappend through [$box xMin] }
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]

  foreach x_low $landing {
    lassign [dict get $strap_columns $x_low] x_high owner
    set center [expr {($x_low + $x_high) / 2}]
    if {$owner eq $net_name && [lsearch $through $x_low] < 0} {
      error "pdn: the $net_name strap at [um $center] um does not run through the landing of bump $name"
    }
    if {$owner ne $net_name} {
      clear_window $owner $x_low $keep_low $x_high $keep_high
      odb::dbSBox_create $swire $m9 $x_low $y_low $x_high $y_high STRIPE
      set vias 0
      foreach box $crossings {
        if {[$box xMin] > $x_low || [$box xMax] < $x_high} continue
        odb::dbSBox_create $swire $landing_via $center [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        incr vias
      }
      if {$vias == 0} { error "pdn: landing strap at [um $center] um of bump $name meets no $net_name strap on M8" }
    }
    odb::dbBox_create $bpin $m9 $x_low $y_low $x_high $y_high
    foreach offset $feed_offsets {
      dict lappend sources $net_name [list [um $center] [expr {$y + $offset}]]
    }
  }
  $bpin setPlacementStatus FIRM

  set strap_width [um [expr {$x_high - $x_low}]]
  set strap_pitch [um [expr {([lindex $landing end] - $landing_low) / ($landing_straps - 1)}]]
  lappend bump_rows [list $name $net_name $x $y [um $landing_low] [um $y_low] \
    [um [expr {$landing_high - $landing_low}]] [um [expr {$y_high - $y_low}]] $strap_width $strap_pitch]
}

# Check the M9 widths of both nets
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set width [um [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
      if {$width > $max_m9_width} {
        error "pdn: $net_name has M9 $width um wide at ([um [$box xMin]], [um [$box yMin]]), over $max_m9_width um"
      }
    }
  }
}
stage_log "pdn: no M9 shape of VDD or VSS is wider than $max_m9_width um"

# Check that every feed point lies on M9 of its own net
foreach net_name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point [dict get $sources $net_name] {
    lassign $point feed_x feed_y
    set found 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {[dbu $feed_x] >= $x0 && [dbu $feed_x] <= $x1 && [dbu $feed_y] >= $y0 && [dbu $feed_y] <= $y1} { set found 1; break }
    }
    if {!$found} { error "pdn: feed point ($feed_x, $feed_y) of $net_name is on no M9 shape of $net_name" }
  }
  stage_log "pdn: [llength [dict get $sources $net_name]] feed points on M9 of $net_name"
}

# Write the feed points for the IR analysis
set toml [open $build_dir/yasawa_l2.bumps.toml w]
puts $toml "# Bump feed points of VDD and VSS for the IR analysis"
puts $toml "# Generated by flow/bumps.tcl in the power grid stage; do not edit."
puts $toml ""
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net_name] {
    lappend points [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

# Write the bump list
set csv [open $build_dir/yasawa_l2.bumps.csv w]
puts $csv "# Bumps of yasawa_l2. Generated by flow/bumps.tcl in the power grid stage; do not edit."
puts $csv "name,net,x_um,y_um,layer,landing_x_low_um,landing_y_low_um,landing_width_um,landing_height_um,straps,strap_width_um,strap_pitch_um"
foreach row $bump_rows {
  puts $csv [format "%s,%s,%.3f,%.3f,M9,%.3f,%.3f,%.3f,%.3f,%d,%.3f,%.3f" {*}[lrange $row 0 3] {*}[lrange $row 4 7] \
    $landing_straps {*}[lrange $row 8 9]]
}
close $csv
stage_log "pdn: wrote $build_dir/yasawa_l2.bumps.csv"

# Write the die and macro outlines for the IR maps
set csv [open $build_dir/yasawa_l2.outlines.csv w]
puts $csv "# Die and macro outlines of yasawa_l2. Generated by flow/bumps.tcl in the power grid stage; do not edit."
puts $csv "kind,name,master,x_low_um,y_low_um,x_high_um,y_high_um"
puts $csv [format "die,%s,,%.3f,%.3f,%.3f,%.3f" [$block getName] [um [$die xMin]] [um [$die yMin]] $die_width $die_height]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $csv [format "macro,%s,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $csv
stage_log "pdn: wrote $build_dir/yasawa_l2.outlines.csv"
