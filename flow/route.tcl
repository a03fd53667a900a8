source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
read_db $out/5_grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "5_grt.odb holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/6_route_drc.rpt -output_maze $out/6_route_maze.log \
  -droute_end_iter 64 -verbose 1
write_db $out/6_route.odb

# The kit's technology LEF states no antenna rules, so this check has nothing to find. It stays in
# to show that the rules were read.
check_antennas

set report [open $out/6_route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report
puts "ROUTE violations in 6_route_drc.rpt: $violations"
