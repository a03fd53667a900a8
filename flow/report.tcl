source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/scenes.tcl

# A stage's figures come from a fresh session on the database it wrote, with the SDC read once as
# sign-off reads it. In the stage's own session, after repair, some paths read up to 180 ps apart.
set out $::env(OUT_DIR)
set stage $::env(REPORT_STAGE)
read_db $out/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
if {$::env(REPORT_PARASITICS) eq "global_routing"} {
  if {![grt::have_routes]} {
    error "$stage.odb holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set counts [dict create clkbuf 0 delaybuf 0 hold 0]
foreach inst [$block getInsts] {
  foreach kind [dict keys $counts] {
    if {[string match ${kind}* [$inst getName]]} {dict incr counts $kind}
  }
}

sta::redirect_file_begin $out/${stage}_report.txt
puts "Tree buffers [dict get $counts clkbuf], delay buffers [dict get $counts delaybuf], hold buffers [dict get $counts hold]"
report_stage "$stage at SS and FF, $::env(REPORT_PARASITICS) parasitics"
foreach clock {clk reg_clk} {
  foreach scene {slow fast} {
    puts [format "Mean arrival of %s at %s %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [get_pins [string map {. _} [$inst getName]]_clock_buffer/Y]
  puts [format "Bank %s clock buffer output at %.1f ps at SS, %.1f ps at FF" [$inst getName] \
    [arrival_at $driver slow] [arrival_at $driver fast]]
}
sta::redirect_file_end
puts [exec head -40 $out/${stage}_report.txt]
