# CORNER
# signoff names the corner that it times. The flow sets ::sdc_corner to slow, typical or fast for a
# single-corner session, and leaves it unset in a session that holds both corners.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::sdc_corner]} {
    set corner $::sdc_corner
} else {
    set corner both
}

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# This mode times scan shift alone, with both clocks at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {wt*_valid wt*_data* wt*_slot* wt*_exp* wt*_err wt*_last}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x64 has a typical view only, and the kit's cells are 1.32 to 1.42 times slower at SS
# than at TT. Its delays are scaled by 1.40 at the slow corner and by 0.75 at the fast one, and the
# other side keeps the 10% that any typical-only view needs.
set sram [get_lib_cells */fakeram_256x64]
switch $corner {
    slow    { set sram_early 0.90; set sram_late 1.40 }
    typical { set sram_early 0.90; set sram_late 1.10 }
    fast    { set sram_early 0.75; set sram_late 1.10 }
    default { set sram_early 0.75; set sram_late 1.40 }
}
set_timing_derate -cell_delay -early $sram_early $sram
set_timing_derate -cell_delay -late $sram_late $sram

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# Mean register arrival, the latest of the loaded corners in a session that holds several
proc tree_latency {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {corner seconds} $means {
        set latest [expr {max($latest, [sta::time_sta_ui $seconds])}]
    }
    return $latest
}

# Core ports, scan chains 0 to 6 and rst_n
set inputs [get_ports {ch*_valid ch*_data* ch*_slot* ch*_last desc_valid desc_data* wt*_ready rst_n scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set outputs [get_ports {ch*_ready desc_ready wt*_valid wt*_data* wt*_slot* wt*_exp* wt*_err wt*_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min 0 $outputs

# Register port, scan chain 7 and reg_rst_n
set inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[7]}]
set outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$host -max 2500 $inputs
set_input_delay {*}$host -min 0 $inputs
set_output_delay {*}$host -max 2500 $outputs
set_output_delay {*}$host -min 0 $outputs

# RESETS
# rst_n and reg_rst_n change at any time and reach only the first stages of their synchronizers.
# They keep the functional mode's 500 ps inside the block, after the 2500 ps outside it.
set_max_delay [expr {3000 + [tree_latency clk]}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {3000 + [tree_latency reg_clk]}] -ignore_clock_latency -from [get_ports reg_rst_n]

# A synchronizer's first stage may miss a reset edge by a cycle, so no hold check applies there.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# No chain changes clock, but the functional paths between clk and reg_clk stay in the graph.
# They are bounded as in the functional mode, since the two clocks still have no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The two clocks have no fixed phase, so a hold check between them would compare unrelated edges.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
