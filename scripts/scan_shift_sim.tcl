# Scan shift netlist and chain table

set odb_file $::env(SCAN_ODB)
set chain_file $::env(SCAN_CHAINS)
set out_dir $::env(SCAN_OUT)
set chain_count 24

# Read the placed database
puts "scan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Look instances up by their names without escapes
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# Count the inverting flops of each chain in the flow's record
set flops [lrepeat $chain_count 0]
set latches [lrepeat $chain_count 0]
set record [open $chain_file]
set line_number 0
foreach line [split [read $record] "\n"] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock] || $chain >= $chain_count} {
    error "scan: $chain_file line $line_number not understood: $line"
  }
  if {![dict exists $by_name $name]} {
    error "scan: $name of chain $chain is not in the database"
  }
  set master [[[dict get $by_name $name] getMaster] getName]
  if {[string match SDFH* $master]} {
    lset flops $chain [expr {[lindex $flops $chain] + 1}]
  } elseif {[string match DLL* $master]} {
    lset latches $chain [expr {[lindex $latches $chain] + 1}]
  } else {
    error "scan: $name of chain $chain is a $master, neither a scan flop nor a lockup latch"
  }
}
close $record

# Write one length a line for the testbench
set table [open $out_dir/chains.hex w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $flops $chain]
  if {$length == 0} { error "scan: chain $chain has no flop in $chain_file" }
  puts $table [format %x $length]
  puts [format "scan: chain %2d in the record: %d flops, %d lockup latches, %s" $chain $length \
    [lindex $latches $chain] [expr {$length % 2 ? "inverting" : "not inverting"}]]
}
close $table

# Write the netlist without supplies
write_verilog $out_dir/netlist.v
puts "scan: wrote $out_dir/netlist.v"
