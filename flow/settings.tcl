# yasawa_l2 implementation settings

# Floorplan
# The core was sized at RTL freeze for 54% utilization at 1.2:1 and is now
# fixed, so a synthesis change moves utilization and not the outline.
set target_utilization 0.54
set target_aspect 1.2
set core_margin 1.08
set core_width 286.470
set core_height 238.680
set site_name asap7sc7p5t

# Bands around the data row, as shares of the space the macros leave
set west_band_share [expr {25.0 / 46.0}]
set north_strip_share [expr {45.0 / 68.0}]
set channel_width 16.0
set min_band 14.0

# Rows stop 0.9 um from a macro, so a 16 um channel keeps rows of 14 um and
# more after snapping to sites. Shorter rows would get no taps.
set macro_halo 0.9
# The core grid stops 0.5 um from a macro. At the rows' 0.9 um, the rail on
# the edge of the rows next to a data macro lay on the grid's boundary and got
# no M2 to M5 via, so it was fed only from the channels, 20 to 36 um away.
set pdn_macro_halo 0.5
set row_min_width 14.0
set tap_distance 25

# Macro masters and their planned orientations
# Every fakeram pin lies on the left edge on M4, read data lowest. R180 and MX
# both put read data at the top, facing the channel from its left and right;
# MY turns the tag and sharer pins east toward the tag pipeline.
set data_master fakeram7_2048x39
set tag_master fakeram7_256x34
set sharer_master fakeram_256x64
set data_orient_left R180
set data_orient_right MX
set tag_orient MY
set sharer_orient MY

# The lowest pin of a tag or sharer macro (rd_out[0], M4) lies 0.048 um above
# its lower edge, and the macro below is a solid M4 obstruction, which counts
# as wide metal and needs 0.072 um to any wire. place_macro puts the macros on
# the 0.048 um grid, so the gap is two grid steps.
set column_gap 0.096
set column_grid 0.048

# Routing
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set min_routing_layer M2
set max_routing_layer M7
set pin_layers_vertical {M5 M7}
set pin_layer_horizontal M6

# Scan
set chain_count 24
set chain_balance 0.05
set scan_flop_masters {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
set lockup_master DLLx1
set sync_module_pattern {yl2_sync*}

# Placement
set place_density 0.62

# Threads
set thread_count 8

# Hold repair at global routing
# On the first routed layout, extraction took up to 12.8 ps of hold slack at
# FF from 99% of the endpoints that global routing put within 15 ps of
# failing (runs/hold-margin.rst). The post-route ECO repairs the rest.
set hold_margin 15.0
# Scan inputs take a margin of their own. Their steps stay within a leaf once
# flow/scan_order.tcl has run, with no delay cell and a short wire, and
# extraction moved the scan inputs near failure by at most 11.1 ps at FF on
# release 1.2 (run record "Delay and hold cells"). The ECO's margin covers
# its own routing.
set scan_hold_margin 10.0
set scan_eco_hold_margin 5.0
