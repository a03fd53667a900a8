set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set view_corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $view_corner]
set views $::env(OUT_DIR)/views
file mkdir $views

# ONE CORNER
# Each view is written in a session that holds its corner alone. With several corners loaded, the
# fast view would get the slow corner's clock-to-output and hide hold misses at the top.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PLACE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt $::env(PLACE_VT) {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${view_corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/final.odb

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
set spef $views/$::env(DESIGN).spef
if {$view_corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  write_verilog $views/$::env(DESIGN).v
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
read_spef $spef

# CONSTRAINTS
# The clock ports' driving cell would enter every arc of the model, so the clocks are given an ideal
# transition instead.
set ::sdc_corner $role
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_input_transition 0 [get_ports {clk reg_clk}]
if {$view_corner eq "SS"} {
  write_sdc $views/$::env(DESIGN)_func.sdc
}

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$view_corner $views/$::env(DESIGN)_$view_corner.lib
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
