source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBRARIES
# Setup is repaired at SS and hold at FF, so both corners stay loaded from the
# clock tree on. A stage that writes a timing view loads its own corner alone.
foreach lef $::env(LEF_FILES) { read_lef $lef }
if {![info exists stage_corners]} { set stage_corners {slow fast} }
set corner_libraries [dict create slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib $::env([dict get $corner_libraries $corner]) { read_liberty -corner $corner $lib }
}
set_dont_use $::env(DONT_USE_CELLS)

# CELL COUNTS
# Logic cells and their area, without taps and fillers; utilization counts
# the taps in.
proc cell_counts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 buffers 0 SLVT 0]
    set area 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob -- $name {
            TAPCELL* { set taps [expr {$taps + $cell_area}]; continue }
            FILLER* - DECAP* continue
        }
        dict incr counts cells
        set area [expr {$area + $cell_area}]
        if {[string match BUF* $name]} { dict incr counts buffers }
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts SLVT }
    }
    set core [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
    dict set counts cell_area_um2 [format %.1f $area]
    dict set counts utilization_pct [format %.1f [expr {100.0 * ($area + $taps) / $core}]]
    dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
    return $counts
}

proc write_summary {path corners extra} {
    set file [open $path w]
    foreach corner $corners {
        puts $file [format "%-18s %.1f" setup_${corner}_ps [worst_slack -max -scene $corner]]
        puts $file [format "%-18s %.1f" tns_${corner}_ps [total_negative_slack -max -scene $corner]]
        puts $file [format "%-18s %.1f" hold_${corner}_ps [worst_slack -min -scene $corner]]
    }
    dict for {key value} [dict merge [cell_counts] $extra] { puts $file [format "%-18s %s" $key $value] }
    close $file
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
