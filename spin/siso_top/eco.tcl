source flow/siso_top/corners.tcl

# DESIGN
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc fail {message} { error "eco: $message" }

proc cell {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    if {![string match $master [[$inst getMaster] getName]]} { fail "$name is [[$inst getMaster] getName], not $master" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
    return $net
}

proc register_qn {name} {
    return [pin_net [cell "u_ahb_regs.$name" SDF*] QN]
}

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
extract_parasitics
write_spef $reports/eco_start.spef
read_spef $reports/eco_start.spef
set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]

# ADDRESS DECODE
# An address phase is refused when its address is unknown or its size or
# alignment is wrong, and the OR3 below gives that. Of its inputs, the OA21
# refuses every word from 4 to 15, (a5 | a4) & !a6. Word 4 is taken out of it
# with the OA21 beside it, which gives a4 & (a2 | a3):
#   known_low = !((a5 | a4 (a2 | a3)) & !a6)
set refuse [cell _21769_ OR3*]
set low_words [cell _21763_ OA21*]
set upper_words [cell _21764_ OA21*]
set net(low_words) [pin_net $low_words Y]
set refuse_pin ""
foreach pin {A B C} {
    if {[[pin_net $refuse $pin] getName] eq [$net(low_words) getName]} { set refuse_pin $pin }
}
if {$refuse_pin eq ""} { fail "the OR3 does not take the low words" }
set net(a5) [pin_net $low_words A1]
set net(not_a6) [pin_net $low_words B]
set net(a4_a2_a3) [pin_net $upper_words Y]
if {[[pin_net $upper_words B] getName] ne [[pin_net $low_words A2] getName]} { fail "the OA21s do not share a4" }
set data_valid [cell {u_ahb_regs.data_valid_q$_SDFF_PP0_} SDF*]

# READ DATA
# hrdata is the read word gated by a read in the data phase. The read gate's
# complement comes from one buffer to every bit. The register file's decode
# already holds dq[9:4] = 0 and dq[2:0] = 100 as complements, and dq[3] from
# an inverter on its register, as a simulation of the 2.0 address cone showed.
# ID = 0x0000_0201 sets bits 0 and 9:
#   id = read & dq[9:4] = 0 & !dq[3] & dq[2:0] = 100
#   hrdata[0] = NOR2(no_read, word0) | id,  hrdata[9] = !word9_n | id
set bit0_gate [cell _16492_ NOR2*]
set bit9_gate [cell _16549_ INV*]
set bit0_buffer [cell output15906 BUF*]
set bit9_buffer [cell output15937 BUF*]
if {[[pin_net $bit0_buffer A] getName] ne [[pin_net $bit0_gate Y] getName]} { fail "hrdata\[0\] does not come from [$bit0_gate getName]" }
if {[[pin_net $bit9_buffer A] getName] ne [[pin_net $bit9_gate Y] getName]} { fail "hrdata\[9\] does not come from [$bit9_gate getName]" }
set net(no_read) [pin_net $bit0_gate A]
set net(word0) [pin_net $bit0_gate B]
set net(word9_n) [pin_net $bit9_gate A]
set net(upper_nonzero) [pin_net [cell _16485_ NAND2*] Y]
set net(low_not_100) [pin_net [cell _16464_ OR2*] Y]
set dq3_inverter [cell _16455_ INV*]
if {[[pin_net $dq3_inverter A] getName] ne [[register_qn {data_address_q[3]$_DFF_P_}] getName]} {
    fail "[$dq3_inverter getName] does not invert data_address_q\[3\]"
}
set net(dq3) [pin_net $dq3_inverter Y]
foreach {name buffer} {no_read rebuffer7798} {
    if {[[pin_net [cell $buffer BUF*] Y] getName] ne [$net($name) getName]} { fail "$name is not driven by $buffer" }
}

# SPARE GATES
# OAI21 with B high is a NOR. Inputs that stay on their tie net are not listed.
set gates {
    low_oai      spare_g05_oai21_0  {A1 a5  A2 a4_a2_a3  B not_a6}
    low_inv      spare_g05_inv_0    {A low_oai}
    id_low       spare_g05_nor2_0   {A dq3  B low_not_100}
    id_upper     spare_g08_nor2_0   {A no_read  B upper_nonzero}
    id_n         spare_g08_nand2_0  {A id_upper  B id_low}
    bit0         spare_g08_oai21_0  {A1 no_read  A2 word0  B id_n}
    bit9         spare_g08_nand2_1  {A word9_n  B id_n}
}
foreach {gate spare pins} $gates {
    set output [odb::dbNet_create $block eco_$gate]
    if {$output eq "NULL"} { fail "net eco_$gate exists" }
    set net($gate) $output
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }
set used_spares {}
foreach {gate spare pins} $gates {
    set inst [cell $spare *]
    if {![regexp {^(spare_g\d+)_} $spare -> group]} { fail "$spare is not in a spare group" }
    set low [$block findNet ${group}_low]
    set high [$block findNet ${group}_high]
    $inst setDoNotTouch 0
    foreach tie [list $low $high] { $tie setDoNotTouch 0; touch $tie }
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || ([$old getName] ne [$low getName] && [$old getName] ne [$high getName])} {
            fail "$spare/$pin is not on a tie net of $group"
        }
        $iterm disconnect
        $iterm connect $net($source)
        touch $net($source)
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} { fail "$spare/Y is connected" }
    $output connect $net($gate)
    touch $net($gate)
    lappend used_spares $inst
    puts "eco: $gate on $spare ([[$inst getMaster] getName])"
}

# The OR3 and both output buffers take the new nets. The gates they leave
# keep driving nets with no load.
foreach {inst pin gate} [list $refuse $refuse_pin low_inv $bit0_buffer A bit0 $bit9_buffer A bit9] {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net($gate)
}
foreach inst $used_spares { $inst setDoNotTouch 1 }
global_connect

# TILE SHAPES
# As in the top's route stage, the tiles' shapes that their abstract leaves
# out keep the router's wires at their spacing, and go again afterwards.
set file [open $::env(TILE_SHAPES)]
set shapes [lmap line [split [string trim [read $file]] \n] {
    if {[string match #* $line]} continue
    set line
}]
close $file
set obstructions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tile_master} continue
    set box [$inst getBBox]
    set height [expr {[$master getHeight] / double($dbu)}]
    set width [expr {[$master getWidth] / double($dbu)}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$flip_x} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        if {$flip_y} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
            {*}[lmap value [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] { expr {round($value * $dbu)} }]]
    }
}

# ROUTING
# Only the nets whose pins changed lose their wires, and the new ones keep to
# M2 to M4 beside the register file.
set_routing_layers -signal M2-M4 -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -start_incremental
dict for {name touched_net} $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# TIMING
# The AHB paths through the new gates at SS, and hold at FF through every
# rewired net.
extract_parasitics
write_spef $reports/eco_routed.spef
read_spef $reports/eco_routed.spef
set new_nets [get_nets [lmap {gate spare pins} $gates { set _ eco_$gate }]]
report_checks -path_delay max -scene slow -through $new_nets -group_path_count 6 -fields {fanout cap slew} -digits 1 \
    > $reports/eco_ahb.rpt
report_checks -path_delay max -scene slow -from [get_ports ahb_*] -group_path_count 4 -digits 1 >> $reports/eco_ahb.rpt
report_checks -path_delay max -scene slow -to [get_ports ahb_*] -group_path_count 4 -digits 1 >> $reports/eco_ahb.rpt
set hold_nets [get_nets [dict keys $touched]]
report_checks -path_delay min -scene fast -through $hold_nets -digits 1 > $reports/eco_hold.rpt
set routed_setup [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
set ahb_setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -through $new_nets] 0] slack]
set eco_hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -through $hold_nets] 0] slack]
puts "eco: routed setup [format %.1f $routed_setup] ps (start [format %.1f $start_setup]), hold [format %.1f $routed_hold] ps (start [format %.1f $start_hold])"
puts "eco: setup through the new gates [format %.1f $ahb_setup] ps, hold through the rewired nets [format %.1f $eco_hold] ps"

# CHECKS
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
set violations 0
foreach category [$block getMarkerCategories] { incr violations [$category getMarkerCount] }
if {$violations > 0 || $antenna_count > 0} {
    fail "$violations router violations and $antenna_count antenna violations"
}
if {$routed_setup < 0 || $routed_hold < 0} {
    fail "timing is missed after the change, see $reports/eco_ahb.rpt and $reports/eco_hold.rpt"
}

# SAVE
save_stage route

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
puts $file [format "%-18s %.1f" setup_new_gates_ps $ahb_setup]
puts $file [format "%-18s %.1f" hold_start_ps $start_hold]
puts $file [format "%-18s %.1f" hold_eco_ps $routed_hold]
puts $file [format "%-18s %.1f" hold_rewired_ps $eco_hold]
puts $file [format "%-18s %s" router_violations $violations]
puts $file [format "%-18s %s" antenna_violations $antenna_count]
close $file
dict for {key value} $counts {
    if {$value != 0} { fail "$key is $value, a metal-only change keeps every cell" }
}
