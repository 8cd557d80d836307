source [file dirname [info script]]/corners.tcl

# DESIGN
read_db $results/place.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports scan_en]

# CLOCK TREE
set cluster_options {}
if {$CTS_CLUSTER_SIZE ne ""} { lappend cluster_options -sink_clustering_size $CTS_CLUSTER_SIZE }
if {$CTS_CLUSTER_DIAMETER ne ""} { lappend cluster_options -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER }
if {$CTS_LEAF_SLEW ne ""} { set_max_transition -clock_path $CTS_LEAF_SLEW [all_clocks] }
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
    -max_skew $CTS_MAX_SKEW -max_sink_slew $CTS_MAX_SINK_SLEW {*}$cluster_options
set clock_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# PORT BUDGETS ON THE TREE
# The port delays count from the mean arrival at the registers, which exists
# only now. scan_en is freed again, as in placement.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_built.rpt
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_cts -out_file $reports/cts_tree.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_summary $reports/cts_summary.rpt {slow fast} [dict create clock_buffers $clock_buffers]

# SAVE
write_db $results/cts.odb
write_def $results/cts.def
