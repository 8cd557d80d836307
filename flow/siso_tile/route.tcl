source [file dirname [info script]]/corners.tcl

# DESIGN
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use *_ASAP7_75t_SL
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# GLOBAL ROUTE
# The router keeps a route with overflow where the gcells still have free
# tracks, and writes the congestion report only then. A report stops the stage.
set congestion_report $reports/route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set overflow_edges [regexp -all {violation type} [read $file]]
    close $file
    error "route: global route overflows at $overflow_edges places, see $congestion_report"
}
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
if {$ROUTE_RECOVER_POWER > 0} {
    repair_timing -recover_power $ROUTE_RECOVER_POWER -setup_margin $ROUTE_SETUP_MARGIN -hold_margin $HOLD_MARGIN
}
detailed_placement
check_placement -verbose
global_route -end_incremental
check_antennas -report_file $reports/route_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
set fill_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${size}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set violations 0
foreach category [$block getMarkerCategories] { incr violations [$category getMarkerCount] }
if {$violations > 0 || $antenna_count > 0} {
    error "route: $violations router violations and $antenna_count antenna violations after fill"
}

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/route.odb
write_def $results/route.def

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_skew -digits 1 > $reports/route_skew.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/route_setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

write_summary $reports/route_summary.rpt {slow fast} \
    [dict create router_violations $violations antenna_violations $antenna_count]
