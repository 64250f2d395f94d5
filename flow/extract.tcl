# yasawa_l2 extraction of a routed database

source [file dirname [info script]]/common.tcl
stage_log "extract: reading $::env(EXTRACT_ODB)"
read_db $::env(EXTRACT_ODB)
source $::env(PLATFORM_TCL)

# Extract with the one rule set the kit has. This session writes no database,
# because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
stage_log "extract: wrote $::env(EXTRACT_SPEF)"
