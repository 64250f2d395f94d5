# yasawa_l2 floorplan

source [file dirname [info script]]/common.tcl
stage_log "floorplan: reading $build_dir/1_synth.odb"
read_db $build_dir/1_synth.odb
set block [ord::get_db_block]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
stage_log [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Place the fixed core on the site grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the site grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
stage_log [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Find the macros
set data [data_macros]
set tags [tag_macros]
set sharer [lindex [sharer_macros] 0]
if {[llength $data] != 8 || [llength $tags] != 4 || $sharer eq ""} {
  error "expected 8 data, 4 tag and 1 sharer macro, found [llength $data], [llength $tags] and [llength [sharer_macros]]"
}
set data_width [um [[[lindex $data 0] getMaster] getWidth]]
set data_height [um [[[lindex $data 0] getMaster] getHeight]]
set tag_width [um [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [um [[[lindex $tags 0] getMaster] getHeight]]
set sharer_height [um [[$sharer getMaster] getHeight]]

# Split the space that the data row leaves into bands
set row_width [expr {8 * $data_width + 4 * $channel_width}]
set tag_column [expr {$tag_width + 2 * $macro_halo}]
set side_space [expr {$core_width - $row_width - $tag_column}]
set west_band [expr {$side_space * $west_band_share}]
set tag_pipeline [expr {$side_space - $west_band}]
set strip_space [expr {$core_height - $data_height}]
set north_strip [expr {$strip_space * $north_strip_share}]
set south_strip [expr {$strip_space - $north_strip}]
stage_log [format "floorplan: west band %.1f, tag column %.1f, tag pipeline %.1f, data row %.1f um wide" \
  $west_band $tag_column $tag_pipeline $row_width]
stage_log [format "floorplan: north strip %.1f, data row %.1f, south strip %.1f um high" \
  $north_strip $data_height $south_strip]
foreach {name size} [list "west band" $west_band "tag pipeline" $tag_pipeline "south strip" $south_strip] {
  if {$size < $min_band} { error [format "floorplan: %s of %.1f um is under %.1f um" $name $size $min_band] }
}
if {$north_strip < $sharer_height + $column_gap} {
  error [format "floorplan: north strip of %.1f um cannot hold the sharer macro" $north_strip]
}

# Place the data row in face-to-face pairs, D7 on the east core edge
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set row_bottom [expr {$core_margin + $south_strip}]
for {set pair 0} {$pair < 4} {incr pair} {
  set right_x [expr {$core_right - (3 - $pair) * (2 * $data_width + $channel_width) - $data_width}]
  set left_x [expr {$right_x - $channel_width - $data_width}]
  place_macro -macro_name [[lindex $data [expr {2 * $pair}]] getName] \
    -location [list $left_x $row_bottom] -orientation $data_orient_left
  place_macro -macro_name [[lindex $data [expr {2 * $pair + 1}]] getName] \
    -location [list $right_x $row_bottom] -orientation $data_orient_right
}

# Stack the tag column west of the data row, its top level with the row's
set tag_x [expr {$core_left + $west_band + $macro_halo}]
set tag_top [expr {$column_grid * floor(($row_bottom + $data_height) / $column_grid + 1e-6)}]
for {set way 0} {$way < 4} {incr way} {
  set tag_y [expr {$tag_top - ($way + 1) * $tag_height - $way * $column_gap}]
  place_macro -macro_name [[lindex $tags $way] getName] \
    -location [list $tag_x $tag_y] -orientation $tag_orient
}

# Put the sharer macro on top of the tag column
place_macro -macro_name [$sharer getName] -location [list $tag_x [expr {$tag_top + $column_gap}]] \
  -orientation $sharer_orient

# Fix the macros and give each its halo
foreach inst [concat $data $tags [list $sharer]] {
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  $inst setHalo $halo $halo $halo $halo 0
  set box [$inst getBBox]
  stage_log [format "floorplan: %-40s %-5s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}

# Cut rows around the macros and insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Record the synthesized area for the floorplan check
set plan [open $build_dir/floorplan.tcl w]
puts $plan "set plan_cell_area $cell_area"
puts $plan "set plan_macro_area $macro_area"
close $plan

write_stage 2_floorplan
