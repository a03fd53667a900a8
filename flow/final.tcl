source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# FILLER CELLS
# Plain fillers carry only the supply rails, so they go in after routing without disturbing it. The
# decap cells are left out, since their M1 shapes could break spacing to routed wires. A gap takes
# a filler of its neighbours' threshold flavour.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
