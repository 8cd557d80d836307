source [file dirname [info script]]/setup.tcl

# DESIGN
# Outline and pins are fixed at the floorplan, so the placed tile gives the
# top an abstract to start from before the tile is routed. Its views go to a
# folder of their own, so that they never stand in for the routed ones.
read_db $results/place.odb
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set results $results/early
file mkdir $results

# PLACED TILE
# The abstract stands for the tile only if every cell is legal and tied to
# both supplies. Placement carries on past a loose supply pin, so that is
# caught here.
check_placement
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[$mterm getName]"
        }
    }
}
if {[llength $loose]} {
    error "abstract_early.tcl: [llength $loose] supply pins on no net, such as [join [lrange $loose 0 4] {, }]"
}

# ABSTRACT
# The same edge strip and check as the routed abstract. Without signal wires
# the strip holds only the grid's straps.
set raw_lef $results/abstract_raw.lef
write_abstract_lef $raw_lef
source [file dirname [info script]]/abstract.tcl

set min_width [$pin_layer getWidth]
set spacing_rule [lmap value [list $min_width [$pin_layer getSpacing $min_width 0] [$pin_layer getSpacing [expr {$min_width + 2}] 0]] {
    expr {double($value) / $dbu}
}]
source [file dirname [info script]]/check_abstract.tcl
check_abstract $results/$design.lef $IO_PLACER_V $spacing_rule $supply_layer

# TIMING VIEW
# The slow corner alone, with ideal clocks. The model would count the input
# driver into every arc, so the driving cells are left out of the SDC, and
# scan_en stays free to keep the scan arcs.
set sdc [open $::env(SDC_FILE)]
set kept [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell\s}]
close $sdc
set view_sdc $results/${design}_views.sdc
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file

read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
write_timing_model -library_name ${design}_slow $results/${design}_slow.lib

# REPORTS
set die [$block getDieArea]
set summary [open $reports/abstract_early_summary.rpt w]
puts $summary [format "%-12s %.3f x %.3f um" outline [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-12s %.1f" setup_ps [worst_slack -max]]
puts $summary [format "%-12s %.1f" hold_ps [worst_slack -min]]
close $summary
