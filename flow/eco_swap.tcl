source [file dirname [info script]]/platform.tcl

# A session of its own for an ECO of threshold swaps alone. Incremental global routing drops the
# detailed wires of every net on a swapped cell (76 nets open on full-7), so the swaps are applied
# here to the routed database as it was read, and no router runs. A swapped cell keeps its
# footprint and pins, so its wires stay valid.
read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(SWAP_LIST)]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {error "swap: no instance $name or master $master_name"}
  if {![$inst swapMaster $master]} {error "swap: $name cannot take $master_name"}
  incr count
}
close $channel
puts "SWAP $count threshold swaps applied"
write_db $::env(SWAP_OUT)
