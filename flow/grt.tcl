source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
read_db $out/4_cts.odb
source $platform/setRC.tcl

# CONSTRAINTS
# Only the slow corner is loaded, so this stage reports setup alone.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::lenient_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::lenient_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
set ::sdc_corner slow
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::lenient_$command ::$command
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* TIE*}

# GLOBAL ROUTE
# The lower layers lose more capacity than placement assumed, to leave the detailed router room
# for pin access on M2 and M3. Nothing is routed above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
global_route -congestion_iterations 50 -congestion_report_file $out/5_grt_congestion.rpt -allow_congestion -verbose

# A congested route is reported but never becomes the checkpoint. The report file is written only
# when some region overflows.
set congestion $out/5_grt_congestion.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route leaves overflow, see $congestion"
}
write_db $out/5_grt.odb

# REPORTS
estimate_parasitics -global_routing
sta::redirect_file_begin $out/5_grt_report.txt
puts "Global route at SS, SDC $::env(SDC)"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Functional paths alone, as the functional mode times them with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]
puts "Functional view, scan_en at 0"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts [exec cat $out/5_grt_report.txt]
