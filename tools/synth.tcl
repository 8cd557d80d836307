proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting THREADS 4]

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF).
# The macros' views are in ns and pF and come last.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }

# DONT USE
# DFFHQx4 has no scan twin, and the scan cells are swapped in after the floorplan.
set_dont_use [setting SYNTH_DONT_USE]

# SOURCES
set read_options [list -top $top]
foreach parameter [setting SYNTH_PARAMS] { lappend read_options -parameter $parameter }
foreach box [setting SYNTH_BLACKBOXES] { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

# DESIGN RULES
# Registers keep the names and polarity of the RTL, also constant and equal
# ones, so that equivalence and sign-off can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Clock gates that the RTL places stay, also those whose enable is constant.
set instances [delete_from_list [get_cells -hierarchical *] [all_registers -cells]]
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" $instances]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# BUILD
# A higher price for the leakiest threshold keeps SLVT to the cells that need it.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]
file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages -removed $out/removed.tsv

# NETLIST
write_netlist $out/netlist.v

# The router's netlist reader takes no named parameters (OUT-019), so they are
# cut from the black boxes, which are hardened for one set of values.
set boxes [setting SYNTH_BLACKBOXES]
if {[llength $boxes]} {
    set file [open $out/netlist.v]
    set text [read $file]
    close $file
    foreach box $boxes {
        set pattern [format {(\m%s)\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)} $box]
        regsub -all $pattern $text {\1} text
    }
    set file [open $out/netlist.v w]
    puts -nonewline $file $text
    close $file
}

write_register_record $out/registers.tsv
write_reference $out/reference.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types > $out/electrical.rpt

set counts [dict create total 0 flops 0 clock_gates 0 LVT 0 RVT 0 SLVT 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts total
    set area [expr {$area + [get_property $cell area]}]
    switch -glob -- $master {
        DFF* - SDF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set summary [open $out/summary.rpt w]
puts $summary [format "%-12s %s" design $top]
puts $summary [format "%-12s %s" parameters [setting SYNTH_PARAMS -]]
dict for {key value} $counts { puts $summary [format "%-12s %d" $key $value] }
puts $summary [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]]
puts $summary [format "%-12s %.2f" cell_area_um2 $area]
puts $summary [format "%-12s %.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-12s %.1f" tns_ps [total_negative_slack -max]]
close $summary
