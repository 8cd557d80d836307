source [file dirname [info script]]/setup.tcl

# DESIGN
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# SETTINGS
# SLVT cells come from synthesis alone, which keeps them under 32% of the
# cells. Repairs here choose from LVT and RVT.
set_dont_use *_ASAP7_75t_SL
# scan_en is left free in the flow, so that repair sees the slew of its net
# and builds a buffer tree for it. A net held by case analysis has no slew.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
# Five chains, one for each fifth of the flops sorted by x. Each chain runs
# south through the west half of its strip and back north through the east
# half, so both ends stay near the scan pins on the north edge. Within a half
# the flops of one clock gate follow each other, because a shift between two
# gated branches sees their skew and both derates, and needed a hold buffer
# in one hop out of five.
set chain_count 5
set chain_lengths {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
    }
}
set flops [lsort -integer -index 1 $flops]
set scan_enable [[$block findBTerm scan_en] getNet]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

# The RTL ties each scan output low. That tie cell and the buffers behind it
# go once the port takes the end of its chain.
proc constant_cone {net} {
    set cone {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "place.tcl: scan output is driven by [$inst getName] ($master), not by a constant"
        }
        lappend cone $inst
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend cone {*}[constant_cone [$pin getNet]] }
        }
    }
    return $cone
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Groups of one gated clock in the order of their mean y, and each group in
# the order of y, south-going or north-going.
proc gate_order {flops south} {
    set groups [dict create]
    foreach flop $flops { dict lappend groups [lindex $flop 3] $flop }
    set keyed {}
    dict for {net members} $groups {
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [lindex $member 2]}] }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set direction [expr {$south ? "-decreasing" : "-increasing"}]
    set order {}
    foreach group [lsort -real $direction -index 0 $keyed] {
        lappend order {*}[lsort -integer $direction -index 2 [lindex $group 1]]
    }
    return $order
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set split [lindex $strip [expr {[llength $strip] / 2}] 1]
    set west {}
    set east {}
    foreach flop $strip {
        if {[lindex $flop 1] < $split} { lappend west $flop } else { lappend east $flop }
    }
    set order [concat [gate_order $west 1] [gate_order $east 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out getNet]
    set cone [expr {$constant eq "NULL" ? {} : [constant_cone $constant]}]
    if {$constant ne "NULL" && ![llength [lsearch -all -glob [lmap inst $cone { [$inst getMaster] getName }] TIE*]]} {
        error "place.tcl: scan_out\[$chain\] is not tied to a constant"
    }
    $scan_out disconnect
    $scan_out connect $previous
    foreach inst $cone {
        set net [output_net $inst]
        if {$net ne "NULL" && [has_loads $net]} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    lappend chain_lengths [llength $order]
    puts "scan chain $chain: [llength $order] flops"
}

# The chains change the netlist, so the placement is redone with them.
global_placement -timing_driven -density $PLACE_DENSITY

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $PORT_BUFFER_CELL
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 LVT 0 RVT 0 SLVT 0 taps 0]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set used_area [expr {$used_area + [master_area [$inst getMaster]]}]
    if {[string match TAPCELL* $master]} { dict incr counts taps; continue }
    dict incr counts total
    switch -glob -- $master {
        SDFH* - DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* { dict incr counts buffers }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set summary [open $reports/place_summary.rpt w]
dict for {key value} $counts { puts $summary [format "%-14s %d" $key $value] }
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
puts $summary [format "%-14s %.1f" utilization_pct [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "%-14s %d" longest_chain [tcl::mathfunc::max {*}$chain_lengths]]
puts $summary [format "%-14s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}]]
puts $summary [format "%-14s %.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-14s %.1f" tns_ps [total_negative_slack -max]]
puts $summary [format "%-14s %.1f" hold_wns_ps [worst_slack -min]]
close $summary

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
