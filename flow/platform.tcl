set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vt_tags {LVT L RVT R SLVT SL}

# LEF
if {[ord::get_db_tech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(PLACE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map $vt_tags $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}

# LIBERTY AT SS
foreach vt $::env(PLACE_VT) {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

set_thread_count $::env(THREADS)
