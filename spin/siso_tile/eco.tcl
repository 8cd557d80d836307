source flow/siso_tile/corners.tcl

# DESIGN
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc fail {message} { error "eco: $message" }

proc net_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { fail "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$inst_name has no net on $pin" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "net [$net getName] has no driver"
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# START
# Every cell with its master and place, to count what the ECO changes.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
extract_parasitics
write_spef $reports/eco_start.spef
read_spef $reports/eco_start.spef
set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]

# OUTPUT STAGE REGISTERS
# The registers give their complements on QN. The scale bits are taken after
# the buffers that already feed the upper partial products, so that no load
# is added to the QN nets of the scale.
set stage u_extrinsic
foreach {name register} {A extrinsic[0] B extrinsic[1] C extrinsic[2] S extrinsic[13]} {
    set net($name) [net_of "$stage.$register\$_DFF_P_" QN]
}
foreach {name bit} {N0 0 N1 1 N2 2} {
    set qn [net_of "$stage.extrinsic_scale\[$bit\]\$_DFF_P_" QN]
    set net($name) $qn
    foreach iterm [$qn getITerms] {
        set master [master_of $iterm]
        if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
            set net($name) [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

# ROUNDING CARRY
# The extrinsic unit rounds with floor((X n + 4) / 8). Synthesis folds the +4
# into the carry from column 2 of the product into column 3, R = c1 | s2, where
# s2 is the sum of the column's three partial products and c1 the carry from
# column 1. At a tie the low product bits are 100, so exactly one of c1 and s2
# is set and R is the rounding alone. floor((X n + 4 - d) / 8) for a negative
# tie d is floor((X' n + 4) / 8) with X' = X - d, and it only clears R.
set carry_gate _21594_
set carry_load [list _21599_ A]
set carry_net [net_of $carry_gate Y]
if {![string match OR2* [[[$block findInst $carry_gate] getMaster] getName]]} { fail "$carry_gate is not an OR2" }
if {[[net_of {*}$carry_load] getName] ne [$carry_net getName]} { fail "[join $carry_load /] is not on the carry" }
if {[llength [$carry_net getITerms]] != 2} { fail "the carry [$carry_net getName] has other loads" }
set net(c1) [net_of $carry_gate A]
set net(s2) [net_of $carry_gate B]
set column_adder [driver_of $net(s2)]
if {![string match FA* [master_of $column_adder]]} { fail "s2 does not come from a full adder" }

# The column adder must add the partial products X0 n2, X2 n0 and X1 n1, each
# an OR of two complements, and c1 must be the inverted OR3 of X0 n0 X1 n1.
# The complements of the three products are kept for the tie logic.
foreach {name x bit} {P02 A 2 P20 C 0 P11 B 1} {
    set wanted($name) [lsort [list [$net($x) getName] [[net_of "$stage.extrinsic_scale\[$bit\]\$_DFF_P_" QN] getName]]]
}
foreach pin {A B CI} {
    set product_net [[[$column_adder getInst] findITerm $pin] getNet]
    set product [[driver_of $product_net] getInst]
    if {![string match OR2* [[$product getMaster] getName]]} { fail "column 2 input $pin is not an OR2" }
    set inputs [lsort [lmap p {A B} { [[$product findITerm $p] getNet] getName }]]
    foreach name {P02 P20 P11} {
        if {$inputs eq $wanted($name)} { set net($name) $product_net }
    }
}
foreach name {P02 P20 P11} {
    if {![info exists net($name)]} { fail "column 2 has no partial product $name ($wanted($name))" }
}
set carry_inverter [[driver_of $net(c1)] getInst]
if {![string match INV* [[$carry_inverter getMaster] getName]]} { fail "c1 is not driven by an inverter" }
set carry_or [[driver_of [[$carry_inverter findITerm A] getNet]] getInst]
if {![string match OR3* [[$carry_or getMaster] getName]]} { fail "c1 does not come from an OR3" }

# TIE LOGIC
# d = s (T1 | T2 | T3), with the ties of odd n (X[2:0] = 100), of n = 2 and 6
# (X[1:0] = 10) and of n = 4 (X[0] = 1):
#   T1 = A B c n0, T2 = A N0 b n1, T3 = N0 N1 a n2
# in complements A = !x0, N0 = !n0 and so on. The products c n0, b n1 and a n2
# come as complements from the multiplier's own OR gates. The new carry is
#   R' = !OAI21(c1, s2, z) = (c1 | s2) & z,  z = !(s (T1 | T2 | T3))
# Each gate is one spare: AO21 with A2 high is an OR, OAI21 with B high a NOR.
# Inputs that stay on their tie net are not listed.
set gates {
    nand_ab      spare_g03_nand2_0  {A A  B B}
    nand_n0n1    spare_g03_nand2_1  {A N0  B N1}
    nor_t1       spare_g03_nor2_0   {A nand_ab  B P20}
    or_t3        spare_g03_ao21_0   {A1 nand_n0n1  A2 HIGH  B P02}
    carry_oai    spare_g03_oai21_0  {A1 c1  A2 s2  B tie_ao}
    carry_inv    spare_g03_inv_0    {A carry_oai}
    nand_an0     spare_g08_nand2_0  {A A  B N0}
    nor_t2       spare_g08_nor2_0   {A nand_an0  B P11}
    nor_t12      spare_g08_oai21_0  {A1 nor_t1  A2 nor_t2}
    tie_ao       spare_g08_ao21_0   {A1 nor_t12  A2 or_t3  B S}
}

# The gates' outputs are new nets named after the gates, the carry inverter's
# is the new carry into column 3.
set new_nets {}
foreach {gate spare pins} $gates {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { fail "no spare $spare" }
    set output [odb::dbNet_create $block eco_$gate]
    if {$output eq "NULL"} { fail "net eco_$gate exists" }
    set net($gate) $output
    lappend new_nets $output
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }
set used_spares {}
foreach {gate spare pins} $gates {
    set inst [$block findInst $spare]
    if {![regexp {^(spare_g\d+)_} $spare -> group]} { fail "$spare is not in a spare group" }
    set low [$block findNet ${group}_low]
    set high [$block findNet ${group}_high]
    $inst setDoNotTouch 0
    foreach tie [list $low $high] { $tie setDoNotTouch 0; touch $tie }
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$spare has no pin $pin" }
        set old [$iterm getNet]
        if {$old eq "NULL" || ([$old getName] ne [$low getName] && [$old getName] ne [$high getName])} {
            fail "$spare/$pin is not on a tie net of $group"
        }
        $iterm disconnect
        set target [expr {$source eq "HIGH" ? $high : $net($source)}]
        $iterm connect $target
        touch $target
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} { fail "$spare/Y is connected" }
    $output connect $net($gate)
    lappend used_spares $inst
    puts "eco: $gate on $spare ([[$inst getMaster] getName])"
}

# The full adder of column 3 takes the new carry, and the old carry is left
# with no load.
set load_iterm [[$block findInst [lindex $carry_load 0]] findITerm [lindex $carry_load 1]]
$load_iterm disconnect
$load_iterm connect $net(carry_inv)
touch $carry_net
foreach name {A B C S N0 N1 N2 c1 s2 P02 P20 P11} { touch $net($name) }
foreach new $new_nets { touch $new }
foreach inst $used_spares { $inst setDoNotTouch 1 }
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The 2.0 abstract blocks
# M1 and M2 over the whole tile and M3 over 88% of it, so the new wires keep
# to M2 and M3, since vertical runs on M1 would cross the cells' own pins.
set_routing_layers -signal M2-M3 -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -start_incremental
dict for {name touched_net} $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# TIMING
# The new carry's paths at SS, and hold at FF through every rewired net.
extract_parasitics
write_spef $reports/eco_routed.spef
read_spef $reports/eco_routed.spef
report_checks -path_delay max -scene slow -through [get_nets [$net(carry_inv) getName]] -fields {fanout cap slew} \
    -digits 1 > $reports/eco_carry.rpt
report_checks -path_delay max -scene slow -through [get_nets [$net(tie_ao) getName]] -fields {fanout cap slew} \
    -digits 1 > $reports/eco_tie.rpt
set hold_nets [get_nets [dict keys $touched]]
report_checks -path_delay min -scene fast -through $hold_nets -digits 1 > $reports/eco_hold.rpt
set routed_setup [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
set carry_setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -through [get_nets [$net(carry_inv) getName]]] 0] slack]
set eco_hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -through $hold_nets] 0] slack]
puts "eco: routed setup [format %.1f $routed_setup] ps (start [format %.1f $start_setup]), hold [format %.1f $routed_hold] ps (start [format %.1f $start_hold])"
puts "eco: new carry setup [format %.1f $carry_setup] ps, hold through the rewired nets [format %.1f $eco_hold] ps"

# CHECKS
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
set violations 0
foreach category [$block getMarkerCategories] { incr violations [$category getMarkerCount] }
if {$violations > 0 || $antenna_count > 0} {
    fail "$violations router violations and $antenna_count antenna violations"
}
if {$routed_setup < 0 || $routed_hold < 0} {
    fail "timing is missed after the change, see $reports/eco_carry.rpt and $reports/eco_hold.rpt"
}

# SAVE
write_db $results/route.odb
write_def $results/route.def

# CHANGES
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
set end_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set end_cells $name 1
    if {![dict exists $start_cells $name]} { dict incr counts cells_added; continue }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { dict incr counts cells_resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { dict incr counts cells_moved }
}
dict for {name data} $start_cells {
    if {![dict exists $end_cells $name]} { dict incr counts cells_removed }
}
set file [open $reports/eco_summary.rpt w]
dict for {key value} $counts { puts $file [format "%-18s %s" $key $value] }
puts $file [format "%-18s %s" spares_used [llength $used_spares]]
puts $file [format "%-18s %s" nets_rerouted [dict size $touched]]
puts $file [format "%-18s %.1f" setup_start_ps $start_setup]
puts $file [format "%-18s %.1f" setup_eco_ps $routed_setup]
puts $file [format "%-18s %.1f" setup_carry_ps $carry_setup]
puts $file [format "%-18s %.1f" hold_start_ps $start_hold]
puts $file [format "%-18s %.1f" hold_eco_ps $routed_hold]
puts $file [format "%-18s %.1f" hold_rewired_ps $eco_hold]
puts $file [format "%-18s %s" router_violations $violations]
puts $file [format "%-18s %s" antenna_violations $antenna_count]
close $file
dict for {key value} $counts {
    if {$value != 0} { fail "$key is $value, a metal-only change keeps every cell" }
}
