# yasawa_l2 scan flop swap

source [file dirname [info script]]/common.tcl
stage_log "scan: reading $build_dir/4_pdn.odb"
read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage.
# The instance keeps its name, and SI stays open until the chains are stitched.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $master_name]} { lappend skipped "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_$suffix"]
  if {$scan_master eq "NULL"} { error "scan: no SDFH${drive}_$suffix for [$inst getName]" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $skipped] > 0} {
  error "scan: [llength $skipped] flops have no scan twin: [lrange $skipped 0 9]"
}
stage_log "scan: swapped $swapped flops for SDFH"

# Connect supply pins of the new cells
global_connect

write_stage 5_scan
