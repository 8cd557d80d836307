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
# LVT buffers, a 16x root and 4x to 12x below it. The skew bound keeps the
# tree builder from spending skew on data paths: the top balances its own
# tree to the tile's insertion delay and needs every tile register near it.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set max_skew 20
set max_sink_slew 50
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -max_skew $max_skew -max_sink_slew $max_sink_slew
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
repair_timing -setup -setup_margin 10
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
