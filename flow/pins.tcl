# yasawa_l2 pin placement

source [file dirname [info script]]/common.tcl
stage_log "pins: reading $build_dir/2_floorplan.odb"
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [um [$die yMax]]
set die_right [um [$die xMax]]

# Ports whose names match a pattern, in bit order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp "^$pattern\$" $name]} continue
    if {![regexp {\[(\d+)\]$} $name -> bit]} { set bit 0 }
    lappend found [list $name $bit]
  }
  set names {}
  foreach pair [lsort -dictionary $found] { lappend names [lindex $pair 0] }
  return $names
}

# Spread pins evenly over an interval of one edge, alternating layers, each on
# a track of its layer
proc spread_pins {names edge from to layers} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} { error "pins: no ports for the $edge edge between $from and $to" }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [um [$layer getWidth]]
    set length [expr {4 * $width + 0.064}]
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set origin [um [lindex [$grid getGridX] 0]]
      set pitch [expr {[um [lindex [$grid getGridX] 1]] - $origin}]
      set x [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
      set y [expr {$edge eq "north" ? [um [$die yMax]] - $length / 2 : [um [$die yMin]] + $length / 2}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $length]
    } else {
      set origin [um [lindex [$grid getGridY] 0]]
      set pitch [expr {[um [lindex [$grid getGridY] 1]] - $origin}]
      set y [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
      set x [expr {[um [$die xMin]] + $length / 2}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $length $width]
    }
    incr index
  }
  stage_log [format "pins: %4d on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

# Find the data channels from the placed macros
set data [data_macros]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [[lindex $data [expr {2 * $pair}]] getBBox]
  set right [[lindex $data [expr {2 * $pair + 1}]] getBBox]
  lappend channels [list [um [$left xMax]] [um [$right xMin]]]
}
set row_left [um [[[lindex $data 0] getBBox] xMin]]
set row_right [um [[[lindex $data 7] getBBox] xMax]]
set east_start [lindex $channels 3 1]

# Place the north edge: requests west, response words over their channels,
# invalidations over the second and third data macros. The invalidation queue,
# the acknowledgement queue and the arbiter's invalidation credits sit west of
# the middle of the north strip, next to the request queue and the tag
# pipeline that feed them; with the pins at the east end, inv_ready crossed
# 180 um to reach them and missed setup by 62 ps at SS.
set request [ports_matching {req_.*}]
set response_control [ports_matching {rsp_(valid|ack|core.*|id.*|beat|error)}]
spread_pins [concat $request $response_control] north [expr {$core_margin + 1.0}] $row_left $pin_layers_vertical
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channels $pair] from to
  set names {}
  foreach word [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    for {set bit [expr {32 * $word}]} {$bit < 32 * $word + 32} {incr bit} { lappend names "rsp_data\[$bit\]" }
  }
  spread_pins $names north $from $to $pin_layers_vertical
}
spread_pins [ports_matching {inv_.*}] north [expr {[lindex $channels 0 1] + 2.0}] [expr {[lindex $channels 1 0] - 2.0}] $pin_layers_vertical

# Place the south edge: read and write data words under their channels, AXI control east
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channels $pair] from to
  set names {}
  foreach word [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    for {set bit [expr {32 * $word}]} {$bit < 32 * $word + 32} {incr bit} {
      lappend names "m_axi_rdata\[$bit\]" "m_axi_wdata\[$bit\]"
    }
  }
  spread_pins $names south $from $to $pin_layers_vertical
}
set axi_control [ports_matching {m_axi_(aw|ar|b|wvalid|wready|wstrb|wlast|rvalid|rready|rid|rresp|rlast).*}]
spread_pins $axi_control south $east_start $row_right $pin_layers_vertical

# Place the west edge: control port north, clocks and resets in the middle, test south
set middle [expr {$die_top / 2}]
set control [concat [ports_matching {s_axil_.*}] [ports_matching irq] [ports_matching {slice_id.*}]]
set clocks [concat [ports_matching clk] [ports_matching rst_n] [ports_matching cfg_clk] [ports_matching cfg_rst_n]]
set test [concat [ports_matching test_mode] [ports_matching scan_en] [ports_matching {scan_in.*}] [ports_matching {scan_out.*}]]
spread_pins [lreverse $control] west [expr {$middle + 10.0}] [expr {$die_top - 10.0}] $pin_layer_horizontal
spread_pins $clocks west [expr {$middle - 2.0}] [expr {$middle + 2.0}] $pin_layer_horizontal
spread_pins [lreverse $test] west 10.0 [expr {$middle - 10.0}] $pin_layer_horizontal

# Check that every port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    puts "pins: [$bterm getName] has no placed pin"
    incr unplaced
  }
}
if {$unplaced > 0} { error "pins: $unplaced ports have no pin" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}

write_stage 3_pins
