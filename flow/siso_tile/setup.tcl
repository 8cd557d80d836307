source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBRARIES
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE_CELLS)

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
# The kit estimates clock wires at 51 ohm/um. The tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
