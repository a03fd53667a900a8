# Delay that the SDC's driving cell adds at each data input of the block's timing model, where it
# drives the model pin's capacitance with no wire, as a top times it. Run by views.tcl in a session
# of its own, since the block's database is loaded there.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(PLACE_VT) {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_$::env(VIEW_CORNER)_nldm_2*.lib*] {
    read_liberty $lib
  }
}
set work $::env(DRIVER_WORK)

# NETLIST
# Each pin becomes an input port wired straight to an output port that carries its capacitance.
set pins {}
set caps {}
set channel [open $work/caps.txt]
while {[gets $channel line] >= 0} {
  lassign $line pin cap
  lappend pins $pin
  lappend caps $cap
}
close $channel
if {[llength $pins] == 0} {
  error "input drivers: no pins in $work/caps.txt"
}

set ports {}
for {set index 0} {$index < [llength $pins]} {incr index} {
  lappend ports pin_$index load_$index
}
set channel [open $work/input_drivers.v w]
puts $channel "module input_drivers ([join $ports {, }]);"
for {set index 0} {$index < [llength $pins]} {incr index} {
  puts $channel "  input pin_$index;"
  puts $channel "  output load_$index;"
  puts $channel "  assign load_$index = pin_$index;"
}
puts $channel "endmodule"
close $channel
read_verilog $work/input_drivers.v
link_design input_drivers

# DELAYS
set_driving_cell -lib_cell $::env(DRIVER_CELL) -pin $::env(DRIVER_OUTPUT) [all_inputs]
set_input_delay 0 [all_inputs]
for {set index 0} {$index < [llength $caps]} {incr index} {
  set_load -pin_load [lindex $caps $index] [get_ports load_$index]
}
# Arrivals read before any search crash the timer, so one search runs first.
find_timing_paths -unconstrained -path_delay min_max -group_path_count 1
set channel [open $work/delays.txt w]
for {set index 0} {$index < [llength $pins]} {incr index} {
  set load [sta::find_pin load_$index]
  set rise [get_property $load arrival_max_rise]
  set fall [get_property $load arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "input drivers: no arrival at load_$index ([lindex $pins $index])"
  }
  puts $channel [list [lindex $pins $index] $rise $fall]
}
close $channel
