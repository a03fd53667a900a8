source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/scenes.tcl

set out $::env(OUT_DIR)
read_db $out/4_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
set_dont_use $base_dont_use

# GLOBAL ROUTE
# The lower layers lose more capacity than placement assumed, to leave the detailed router room
# for pin access on M2 and M3. Nothing is routed above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
set congestion $out/5_grt_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose

# A congested route is reported but never becomes the checkpoint. The report file is written only
# when some region overflows.
proc stop_on_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "global route leaves overflow, see $report"
  }
}
stop_on_overflow $congestion

# REPAIR
# Routed parasitics move slack both ways, so setup and hold are repaired again and the changed nets
# routed incrementally. Hold gets 20 ps of margin here, since the first full run, repaired with 10 ps,
# still missed hold by up to 9.2 ps at FF once extracted.
estimate_parasitics -global_routing
global_route -start_incremental
# Slew and capacitance keep 10% in hand: trial-2's scan enable tree ended 7 ps over the 320 ps limit
# at FF once extracted.
repair_design -slew_margin 10 -cap_margin 10
set setup_options {}
if {$::env(GRT_KEEP_BUFFERS)} {
  lappend setup_options -skip_buffer_removal
}
repair_both_corners 20 $setup_options
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow $congestion
global_connect
check_placement -verbose
write_db $out/5_grt.odb
write_guides $out/5_grt.guide
