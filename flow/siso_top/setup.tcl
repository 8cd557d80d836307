source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# MASTERS
set tile_master siso_tile
set port_sram fakeram_256x64
set spine_sram fakeram7_64x256

proc read_lefs {} {
  foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
}

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Repairs keep to LVT and RVT, so that the SLVT share stays as synthesis left it.
proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
}

proc open_stage {name} {
  read_db $::results/$name.odb
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
