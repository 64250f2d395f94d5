# yasawa_l2 detailed routing

source [file dirname [info script]]/common.tcl
stage_log "drt: reading $build_dir/9_grt.odb"
read_db $build_dir/9_grt.odb
source $::env(PLATFORM_TCL)
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} { error "drt: 9_grt.odb holds no global routes" }

# Route
stage_log "drt: detailed routing"
detailed_route -output_drc $build_dir/reports/10_drt_violations.rpt -drc_report_iter_step 10 \
  -or_seed 42 -verbose 1
set violations [detailed_route_num_drvs]
stage_log "drt: $violations violations left"
if {![design_is_routed]} { error "drt: some nets are not routed" }

write_stage 10_drt
