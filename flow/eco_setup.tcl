set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl

set out $::env(OUT_DIR)
read_db $out/7_slew.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
# The slew stage's extraction of its routed database, timed as the ECO stage times it.
read_spef $out/7_slew.spef
set ::clock_tree_built 1
read_constraints
set_dont_use $base_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_false_path -setup -from [get_ports scan_en]

proc figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "SETUP %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
lassign [figures "before"] setup_before hold_before

# PORT REGISTER CLOCKS
# The ECO stage resizes the gates of late port registers before its route, and the routes after it
# move the registers' clocks by several ps. Here, on the routed database, a gate whose port
# registers are more than 40 ps after the register mean at SS has its branch made faster by
# threshold swaps, down to three levels below the gate. Sign-off read 6.6 ps more than this measure
# in run full-15 (44.7 against 38.1 ps), so 40 ps keeps 3 ps from the 50 ps limit and leaves a
# layout like full-15's, which passed, as it is.
source $flow_dir/port_clocks.tcl
lassign [measure_port_clocks SETUP] registers mean offsets
set late [late_gates $offsets 40.0]

# THRESHOLD SWAPS
# The slew stage's full route moves setup by a few ps (+4.0 to -1.4 ps in run full-15). Threshold
# swaps keep each cell's footprint and pins, so the routed wires stay valid and no router runs.
# The ECO stage's 5 ps margin covers the difference to sign-off's extraction.
if {$setup_before >= 5.0 && [dict size $late] == 0} {
  file copy -force $out/7_slew.odb $out/7_setup.odb
  puts "SETUP no swap, database unchanged"
  exit
}
# The resizer's swaps update a global route, which crashes without one (signal 11 in addDirtyNet),
# so one is made with the global-route stage's settings, as in the ECO stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {[dict size $late]} {
  set offsets [speed_late_branches $registers $mean $offsets 40.0 3 SETUP]
  lassign [figures "after the clock branch swaps"] setup_before hold_branch
}
set_dont_use $::tree_variants
if {$setup_before < 5.0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 100 -sequence vt_swap
}
lassign [figures "after threshold swaps"] setup_after hold_after
if {$hold_after < 0.0} {error "SETUP: threshold swaps leave hold at $hold_after ps"}

# The swaps are applied in a session of their own to the database as it was read.
set channel [open $out/7_setup_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $channel [list $name $master]
    incr swaps
  }
}
close $channel
puts "SETUP $swaps threshold swaps"
set ::env(SWAP_DB) $out/7_slew.odb
set ::env(SWAP_LIST) $out/7_setup_swaps.txt
set ::env(SWAP_OUT) $out/7_setup.odb
exec openroad -exit -no_init $flow_dir/eco_swap.tcl >& $out/7_setup_swap.log
set channel [open $out/7_setup_swap.log]
set log [read $channel]
close $channel
if {![regexp -line {^SWAP \d+ threshold swaps applied$} $log line]} {error "swap session wrote no result"}
puts "SETUP $line"
