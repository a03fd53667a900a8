add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing of V6 and V8, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# The banks' supply pins are M4 bars across the short side. Upright banks take M5 straps over
# them, and turned banks, whose bars then run upright, are joined from M6.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}

define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_turned -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_turned -layers {M4 M6}
add_pdn_connect -grid sram_turned -layers {M5 M6}
add_pdn_connect -grid sram_turned -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# The bank grids leave supply pins on M6 where a bank meets the outline. The block's supply pins are
# the M9 straps only.
foreach name {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
    if {[llength [$bpin getBoxes]] == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
}
