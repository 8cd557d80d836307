source flow/siso_tile/corners.tcl

# DESIGN
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_spef $::env(STUDY_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(STUDY_TABLE) w]

proc slack_of {paths} {
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {($::dbu == 0) ? 0 : ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# REGISTERS OF THE OUTPUT STAGE
set store [get_cells -filter "ref_name =~ SDF*" u_llr_reverse.u_store.g_entry*]
puts $table "register                 x_um    y_um  setup_ss_ps  hold_ff_ps"
set registers {}
foreach name [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { set _ "extrinsic\[$bit\]" }] \
                     [lmap bit {0 1 2} { set _ "extrinsic_scale\[$bit\]" }]] {
    set inst [$block findInst "u_extrinsic.$name\$_DFF_P_"]
    if {$inst eq "NULL"} { error "study: no register u_extrinsic.$name" }
    lappend registers $inst
    set setup [slack_of [find_timing_paths -path_delay max -scene slow -from [get_cells [$inst getName]] -to $store]]
    set hold [slack_of [find_timing_paths -path_delay min -scene fast -from [get_cells [$inst getName]] -to $store]]
    lassign [centre $inst] x y
    puts $table [format "%-22s %7.2f %7.2f %12s %11s" $name $x $y $setup $hold]
}

# STORE
set all_outputs [get_cells [lmap inst $registers { $inst getName }]]
set worst_store [find_timing_paths -path_delay max -scene slow -from $all_outputs -to $store]
puts $table "\nworst path from the output stage into the reversal store at SS: [slack_of $worst_store] ps"
puts $table "worst hold from the output stage into the reversal store at FF: [slack_of [find_timing_paths -path_delay min -scene fast -from $all_outputs -to $store]] ps"
report_checks -path_delay max -scene slow -from $all_outputs -to $store -fields {fanout cap slew} -digits 1 > $::env(STUDY_TABLE).worst.rpt
set low_bits [get_cells [lmap bit {0 1 2} { set _ "u_extrinsic.extrinsic\[$bit\]\$_DFF_P_" }]]
puts $table "worst path from extrinsic\[2:0\] at SS: [slack_of [find_timing_paths -path_delay max -scene slow -from $low_bits -to $store]] ps"
report_checks -path_delay max -scene slow -from $low_bits -to $store -fields {fanout cap slew} -digits 1 > $::env(STUDY_TABLE).low_bits.rpt

# CANDIDATE POINTS
# Before the multiply, a change of X[2:0] delays every partial product of the
# low bits. At the rounding carry, the OR2 into column 3 (2.0) or the spare
# inverter that took its place (2.1) carries it. Pins absent from a layout
# are left out of its table.
puts $table "\npoint                               pin                    setup_ss_ps"
foreach register {extrinsic[0] extrinsic[1] extrinsic[2]} {
    set qn [[[$block findInst "u_extrinsic.$register\$_DFF_P_"] findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" || [string match BUF* $master]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        puts $table [format "%-35s %-22s %11s" "before multiply, $register load" $pin \
            [slack_of [find_timing_paths -path_delay max -scene slow -through [get_pins $pin]]]]
    }
}
foreach pin {_21594_/Y spare_g03_oai21_0/Y spare_g03_inv_0/Y} {
    lassign [split $pin /] name port
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $port] getNet] eq "NULL"} continue
    if {[llength [[[$inst findITerm $port] getNet] getITerms]] < 2} continue
    puts $table [format "%-35s %-22s %11s" "rounding carry" $pin [slack_of [find_timing_paths -path_delay max -scene slow -through [get_pins $pin]]]]
}

set xs {}; set ys {}
foreach cell $store {
    lassign [centre [$block findInst [get_full_name $cell]]] x y
    lappend xs $x; lappend ys $y
}
set store_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set store_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts $table [format "store: %d registers, x %.2f to %.2f, y %.2f to %.2f um" [llength $store] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# SPARE GROUPS
set xs {}; set ys {}
foreach inst $registers { lassign [centre $inst] x y; lappend xs $x; lappend ys $y }
set stage_x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
set stage_y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
puts $table [format "output stage registers: x %.2f to %.2f, y %.2f to %.2f um" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
puts $table "\ngroup        x_um    y_um  to_registers_um  to_store_um"
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    lassign [centre $inst] x y
    dict lappend groups $group [list $x $y]
}
dict for {group points} $groups {
    set x [expr {[tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]] / 2 + [tcl::mathfunc::max {*}[lmap p $points {lindex $p 0}]] / 2}]
    set y [expr {[tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]] / 2 + [tcl::mathfunc::max {*}[lmap p $points {lindex $p 1}]] / 2}]
    puts $table [format "%-10s %7.2f %7.2f %16.1f %12.1f" $group $x $y \
        [expr {abs($x - $stage_x) + abs($y - $stage_y)}] [expr {abs($x - $store_x) + abs($y - $store_y)}]]
}
close $table
