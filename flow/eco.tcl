source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
read_db $out/6_route.odb
set block [ord::get_db_block]

# NAMES
# The scan ports' buffers and nets were named with plain brackets (scan_out_buffer[7]). A SPEF
# escapes them, and the name read back then matches no object, so those nets lose their parasitics.
# They get underscores instead. No shape moves.
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
    lappend renamed $name
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} continue
  set name [$net getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $net rename [string map {[ _ ] {}} $name]
    lappend renamed $name
  }
}
puts "ECO [llength $renamed] names changed: [lrange $renamed 0 7]"
write_db $out/7_eco.odb
