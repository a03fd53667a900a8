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

# The kit's technology LEF states no antenna rules, so this check has nothing to find. It stays in
# to show that the rules were read.
check_antennas

# FILLER CELLS
# Plain fillers carry only the supply rails, so they go in after routing without disturbing it. The
# decap cells are left out, since their M1 shapes could break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

set violations [llength [split [string trim [exec cat $out/6_route_drc.rpt]] \n]]
puts "ROUTE report lines in 6_route_drc.rpt: $violations"
write_db $out/6_route.odb
