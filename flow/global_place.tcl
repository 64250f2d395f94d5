# yasawa_l2 global placement and scan stitching

source [file dirname [info script]]/common.tcl
stage_log "place: reading $build_dir/5_scan.odb"
read_db $build_dir/5_scan.odb
load_timing
source $::env(FASTROUTE_TCL)

# Take out synthesis buffers, and buffer the ports
remove_buffers
buffer_ports

# Place timing-driven
stage_log "place: global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains by location
source $flow_dir/scan_stitch.tcl
global_connect

write_stage 6_gpl
