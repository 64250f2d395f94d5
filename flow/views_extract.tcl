# yasawa_l2 parasitics

source [file dirname [info script]]/views_common.tcl
read_db $build_dir/final.odb
view_log "extraction: read $build_dir/final.odb"

# Set the via resistances in ohms before extraction, because the technology
# LEF has none. They are the platform's set_layer_rc values, and V9 takes V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work_dir/yasawa_l2.spef

# Copy the result to each corner
# ASAP7 has a single rule set, so the slow, typical and fast SPEF are the same file.
foreach corner [dict keys $corner_libraries] {
  file copy -force $work_dir/yasawa_l2.spef $views_dir/yasawa_l2_$corner.spef
  view_log "wrote yasawa_l2_$corner.spef"
}
