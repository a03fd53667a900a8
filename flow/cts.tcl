source [file dirname [info script]]/platform.tcl

# FAST CORNER
# Hold is repaired at FF, so both corners are loaded as scenes. platform.tcl has already read SS,
# which stays the reference view.
set slow_libs {}
set fast_libs {}
foreach vt $::env(PLACE_VT) {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    lappend slow_libs $lib
    lappend fast_libs [string map {_SS_ _FF_} $lib]
  }
}
foreach lib $fast_libs {
  read_liberty $lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib
lappend fast_libs $lib_dir/fakeram_256x64.lib
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

set out $::env(OUT_DIR)
read_db $out/3_place.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# CONSTRAINTS
# Both corners are in the session, so ::sdc_corner stays unset and the SDC applies the SRAM's
# early derate of the fast corner and its late derate of the slow one.
proc read_constraints {} {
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
  set ::scan_enable_free 1
  read_sdc $::env(SDC)
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::lenient_$command ::$command
  }
}
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* TIE*}

# SRAM CLOCK PINS
# The tree builder would put the banks on a macro tree of their own, which clocks them well ahead of
# the flops. Their clock pins are freed here and joined to the register tree once it is built.
set bank_pins {}
set free_flop_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set bank_pins [$inst getName] [list $pin [[$pin getNet] getName]]
  }
}
dict for {name entry} $bank_pins {
  lassign $entry pin net_name
  foreach sink [[$block findNet $net_name] getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && ![$master isBlock] && [string match SDF* [$master getName]]} {
      dict set free_flop_pins $net_name [$sink getInst] $sink
    }
  }
}
dict for {name entry} $bank_pins {
  [lindex $entry 0] disconnect
}

# CLOCK TREE
# M5 has about 19 ohm/um against the platform's 51 for clock wires, so the tree is sized for M5.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none
detailed_placement

# Each bank joins the ungated leaf net of its former clock net whose buffer is nearest to its pin.
dict for {name entry} $bank_pins {
  lassign $entry pin net_name
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {inst sink} [dict get $free_flop_pins $net_name] {
    set leaf [$sink getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
  }
  if {$best eq ""} {error "no ungated leaf on $net_name for $name"}
  set leaf [lindex $best 1]
  $pin connect $leaf
  puts [format "CTS %s clock on %s, %.1f um from its buffer" $name [$leaf getName] \
    [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]

  # A buffer of its own, halfway along the wire, keeps the bank's pin and wire off the leaf's flops.
  set driver [lindex [lmap term [$leaf getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  lassign [[$driver getInst] getLocation] dx dy
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
    -buffer_name ${name}_clock_buffer
}
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again with the tree built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
# The tree's cells keep their Vt while timing is repaired, since a swap there moves latencies that
# the tree balanced. Holding them by dont_touch instead stops repair_timing (ODB-0370).
set tree_variants {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL}
set_dont_use $tree_variants
repair_timing -setup -repair_tns 100 -max_passes 200
# The HB delay cells are freed for hold only. They need far fewer instances than buffers do, and
# the banks' inputs take about 50 ps of hold each.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use {HB*xp67_ASAP7*}
unset_dont_use $tree_variants
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/4_cts.odb

# REPORTS
estimate_parasitics -placement
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {incr clock_buffers}
  if {[string match hold* [$inst getName]]} {incr hold_buffers}
}
sta::redirect_file_begin $out/4_cts_report.txt
puts "Clock tree at SS and FF, SDC $::env(SDC)"
puts "Clock buffers $clock_buffers, hold buffers $hold_buffers"
foreach scene {slow fast} {
  foreach side {max min} {
    puts "$scene $side"
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end
  }
}
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
# report_clock_skew fails when given -clocks or -scenes, so it covers both clocks and corners at once.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach clock {clk reg_clk} {
  foreach scene {slow fast} {
    report_clock_latency -clocks $clock -scenes $scene -digits 1
    puts [format "Mean arrival of %s at %s %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
dict for {name entry} $bank_pins {
  report_checks -path_delay max -scenes slow -from [get_pins $name/clk] -format full_clock_expanded -group_path_count 1
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_design_area

# Functional paths alone, as the functional mode times them with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]
puts "Functional view, scan_en at 0"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts [exec head -120 $out/4_cts_report.txt]
