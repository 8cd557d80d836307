source [file dirname [info script]]/setup.tcl

# CORNERS
# Setup is repaired at SS and hold at FF, so both stay loaded from the clock
# tree on. The SRAM views are typical only and serve every corner under the
# SDC's derate. A stage that writes a timing view loads its own corner alone.
if {![info exists stage_corners]} {
  set stage_corners {slow fast}
}
set corner_libraries [dict create slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
set tile_libraries [dict create {*}$::env(TILE_LIB_FILES)]

read_lefs
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach lib [concat $::env([dict get $corner_libraries $corner]) $::env(SRAM_LIB_FILES) [dict get $tile_libraries $corner]] {
    read_liberty -corner $corner $lib
  }
}

# SUMMARY
# Cells and their area leave out taps, fillers and the macros.
proc cell_counts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 buffers 0 SLVT 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match BUF* $name]} {
      dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SLVT
    }
  }
  dict set counts cell_area_um2 [format %.1f $area]
  dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
  return $counts
}

proc write_summary {path corners extra} {
  set file [open $path w]
  foreach corner $corners {
    puts $file [format "%-20s %.1f" setup_${corner}_ps [worst_slack -max -scene $corner]]
    puts $file [format "%-20s %.1f" tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $file [format "%-20s %.1f" hold_${corner}_ps [worst_slack -min -scene $corner]]
  }
  dict for {key value} [dict merge [cell_counts] $extra] {
    puts $file [format "%-20s %s" $key $value]
  }
  close $file
}
