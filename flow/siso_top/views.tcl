# CORNER
# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which hides hold one level up.
set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
source [file dirname [info script]]/corners.tcl

# DESIGN
if {![info exists FINISH_FROM]} {
  set FINISH_FROM route
}
open_stage $FINISH_FROM
set design [[ord::get_db_block] getName]

# CONSTRAINTS
# The model would count the input driver into every arc, so the driving
# cells are left out. scan_en stays free, so that the scan arcs are in the
# model too.
set sdc [open $::env(SDC_FILE)]
set kept [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell\s}]
close $sdc
set view_sdc $results/views/${design}_views.sdc
file mkdir [file dirname $view_sdc]
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/$design.spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# VIEW
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $results/${design}_$view_corner.lib

# REPORTS
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/views_setup_$view_corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/views_hold_$view_corner.rpt
report_clock_latency -digits 1 > $reports/views_latency_$view_corner.rpt

set summary [open $reports/views_summary_$view_corner.rpt w]
puts $summary [format "%-20s %.1f" setup_ps [worst_slack -max]]
puts $summary [format "%-20s %.1f" hold_ps [worst_slack -min]]
foreach clock {clk hclk} {
  puts $summary [format "%-20s %.1f" ${clock}_arrival_ps [mean_clock_arrival $clock]]
}
close $summary
