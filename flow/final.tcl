source [file dirname [info script]]/platform.tcl

set out $::env(OUT_DIR)
read_db $out/6_route.odb
set block [ord::get_db_block]
global_connect

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
