source [file dirname [info script]]/platform.tcl

# A session of its own: extract_parasitics drops the router's patches from the database it works
# on, so the database it reads is never written again.
read_db $::env(EXTRACT_DB)

# Every signal net with a driver and a load must be routed, or it would be extracted without
# parasitics and timed as ideal.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {lappend unrouted [$net getName]}
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wires in $::env(EXTRACT_DB), first [lrange $unrouted 0 4]"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
