source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
set ci [expr {$::env(PLACE_CI) eq "1"}]
set result [expr {$ci ? "3_place_ci" : "3_place"}]
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl

# CONSTRAINTS
# Only the slow corner is loaded. scan_en stays free, so repair also sees the shift paths.
# Every object query in the SDC must match, so a constraint that names nothing stops the flow.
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
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::lenient_$command ::$command
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* TIE*}

# SCAN INPUTS
# Synthesis ties every SI pin to one constant net. The pins are freed ahead of placement, so that the
# net neither pulls the flops together nor enters repair, and are stitched once the flops are placed.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {$si disconnect}
}

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_buffers
buffer_ports
set density $::env(PLACE_DENSITY)

# The CI run places without timing and repairs nothing, which keeps it to a few minutes. A timing-driven
# run that fails to converge is placed again without timing.
set placement_args [list -density $density -routability_driven -pad_left 1 -pad_right 1]
if {$ci || [catch {global_placement {*}$placement_args -timing_driven} message]} {
  if {!$ci} {
    puts "PLACE timing-driven placement failed ($message), placing again without timing"
  }
  global_placement {*}$placement_args
}

# SCAN
set chain_list $out/${result}_chains.txt
source [file dirname [info script]]/scan_stitch.tcl
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
global_connect

# FLOW CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  error "timing setup is incomplete"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {error "macro [$inst getName] is not fixed"}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# REPAIR
estimate_parasitics -placement
if {!$ci} {
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 200
}
global_connect
detailed_placement
# No mirror optimization: it breaks ties in the order of the nets' heap addresses, so the same
# inputs gave one cell of about 32,000 another orientation from run to run.
check_placement -verbose

# SUPPLY CHECK
# The kit gives M8 and M9 no resistance, so the grid check gets the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $out/${result}_report.txt
puts "Placement at SS, SDC $::env(SDC)"
if {$ci} {
  puts "CI placement: no timing-driven placement and no repair, so the slack below is not a result"
}
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
sta::redirect_file_end

set points [[$block getDieAreaPolygon] getPoints]
set l_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  set l_area [expr {$l_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set l_area [expr {abs($l_area) / 2.0 / $dbu / $dbu}]

set cell_count 0
set cell_area 0.0
set total_area 0.0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {dict incr vt_count $tag}
}
set report [open $out/${result}_report.txt a]
puts $report [format "Cells %d, %.1f um2 (taps and macros apart)" $cell_count $cell_area]
puts $report [format "Utilization of the L %.1f%% (%.1f um2 of %.1f um2)" [expr {100.0 * $total_area / $l_area}] $total_area $l_area]
foreach tag {R L SL} {
  puts $report [format "Vt %-2s %6d cells %5.1f%%" $tag [dict get $vt_count $tag] [expr {100.0 * [dict get $vt_count $tag] / $cell_count}]]
}
close $report
puts [exec cat $out/${result}_report.txt]

write_db $out/$result.odb
write_def $out/$result.def
