source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
read_verilog $out/synth.v
link_design $::env(DESIGN)

# CELL REPORT
# Cells are counted by kind, with the drive strength and the threshold flavour taken off the name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds [dict create]
set flavours [dict create]
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  set kind $name
  set flavour macro
  if {[regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(R|L|SL)$} $name -> kind drive flavour]} {
    dict incr flavours $flavour
  }
  dict set kinds $kind count [expr {[dict exists $kinds $kind count] ? [dict get $kinds $kind count] + 1 : 1}]
  dict set kinds $kind area [expr {([dict exists $kinds $kind area] ? [dict get $kinds $kind area] : 0.0) + $area}]
  incr total_count
  set total_area [expr {$total_area + $area}]
}

set report [open $out/synth_report.txt w]
puts $report "Synthesis of $::env(DESIGN), LANES=$::env(LANES), Vt $::env(SYNTH_VT), at SS"
puts $report [format "%-12s %8s %10s" Kind Cells "Area um2"]
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "%-12s %8d %10.1f" $kind [dict get $kinds $kind count] [dict get $kinds $kind area]]
}
puts $report [format "%-12s %8d %10.1f" Total $total_count $total_area]
foreach flavour {R L SL} {
  if {[dict exists $flavours $flavour]} {
    puts $report [format "Vt %-2s %8d cells" $flavour [dict get $flavours $flavour]]
  }
}
close $report

write_db $out/1_synth.odb
