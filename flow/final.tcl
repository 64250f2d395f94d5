# yasawa_l2 fill and final views

source [file dirname [info script]]/common.tcl
set source_odb [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/10_drt.odb"}]
stage_log "final: reading $source_odb"
read_db $source_odb
source $::env(PLATFORM_TCL)

# Fill every row gap
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database and views before any extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) [list $::env(TAP_CELL_NAME)]] $build_dir/final.v
stage_log "final: wrote final.odb, [file tail $::env(FINAL_DEF)] and final.v"
