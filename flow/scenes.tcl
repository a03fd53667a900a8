# SCENES
# Setup is repaired at SS and hold at FF, so both corners are loaded as scenes. platform.tcl has
# already read SS, which stays the reference view.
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

# CONSTRAINTS
# Both corners are in the session, so ::sdc_corner stays unset and the SDC applies the SRAM's
# early derate of the fast corner and its late derate of the slow one. Every object query in the
# SDC must match, so a constraint that names nothing stops the flow.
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

  # scan_en stays free so that hold is repaired on the shift paths, but both modes hold it constant
  # and never time it. Its setup paths are left out here, since with the tree built they would be
  # timed at 1 GHz from the register mean and fill repair with work that sign-off never sees.
  set_false_path -setup -from [get_ports scan_en]
}

# The tree's cells keep their Vt while timing is repaired, since a swap there moves latencies that
# the tree balanced. Holding them by dont_touch instead stops repair_timing (ODB-0370).
set tree_variants {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL ICGx5_ASAP7_75t_R
  ICGx5_ASAP7_75t_SL}
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* TIE*}

# Mean-arrival lookup of one clock pin or tree pin, rising edge
proc arrival_at {pin scene} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $scene]]
}

proc repair_both_corners {hold_margin {setup_options {}}} {
  set_dont_use $::tree_variants
  repair_timing -setup -repair_tns 100 -max_passes 200 {*}$setup_options
  # The HB delay cells are freed for hold only. They need far fewer instances than buffers do.
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_dont_use {HB*xp67_ASAP7*}
  unset_dont_use $::tree_variants
}

proc report_stage {title} {
  puts "$title, SDC $::env(SDC)"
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
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area

  # Functional paths alone, as the functional mode times them with scan_en held at 0
  set_case_analysis 0 [get_ports scan_en]
  puts "Functional view, scan_en at 0"
  report_wns -max -digits 1
  report_tns -max -digits 1
  report_wns -min -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  unset_case_analysis [get_ports scan_en]
}
