source flow/siso_tile/corners.tcl

# DESIGN
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use *_ASAP7_75t_SL
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc is_fill {master_name} {
    return [expr {[string match {DECAP*} $master_name] || [string match {FILLER*} $master_name]}]
}

# START
# Every cell and every net's wiring of the 1.0 layout, to count what the ECO
# changes.
set start_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/eco_start.spef
read_spef $reports/eco_start.spef
report_checks -path_delay max -scene slow -through [get_nets -of_objects [get_pins u_llr_reverse.u_store.g_entry\[0\].word\[0\]\$_DFF_P_/D]] \
    -fields {fanout cap slew} -digits 1 > $reports/eco_start_bit0.rpt
set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]

# EXTRINSIC RESULT BITS
# The six result bits reach the reversal buffer's word registers through
# repair buffers. Each bit is traced from the entry 0 register back to the
# gate that computes it.
proc output_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driver"
}

proc result_driver {bit} {
    set block [ord::get_db_block]
    set register [$block findInst "u_llr_reverse.u_store.g_entry\[0\].word\[$bit\]\$_DFF_P_"]
    if {$register eq ""} { error "eco: no reversal buffer register for bit $bit" }
    set net [[$register findITerm D] getNet]
    while 1 {
        set driver [output_pin $net]
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
}

set result_nets {}
foreach bit {0 1 2 3 4 5} {
    set driver($bit) [result_driver $bit]
    lappend result_nets [[$driver($bit) getNet] getName]
    puts "eco: result bit $bit from [[$driver($bit) getInst] getName] ([[[$driver($bit) getInst] getMaster] getName]) on [[$driver($bit) getNet] getName]"
}

# Bit 5 leaves its gate through an inverter, whose input is the complement.
set sign_inst [$driver(5) getInst]
if {![string match INV* [[$sign_inst getMaster] getName]]} {
    error "eco: result bit 5 is not driven by an inverter, the patch below assumes its input"
}
set sign_low [[$sign_inst findITerm A] getNet]

# PATCH
# The 1.0 output is -32 exactly when bit 5 is set and bits 4 to 1 are clear,
# and 1.1 turns that one code into -31 by setting bit 0:
#   bit0 = bit0 | (bit5 & !bit4 & !bit3 & !bit2 & !bit1)
# The 1.0 bit 0 gate now drives a new net into an AO21 that drives the old
# bit 0 net, so the buffers and registers behind it are kept.
set bit0_net [$driver(0) getNet]
set bit0_low [odb::dbNet_create $block eco_llr0_raw]
set low_sign_12 [odb::dbNet_create $block eco_llr_min_low]
set low_34 [odb::dbNet_create $block eco_llr_min_high]

proc new_cell {name master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq ""} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    return $inst
}

set nor3 [new_cell eco_llr_min_low_nor NOR3x1_ASAP7_75t_R]
set nor2 [new_cell eco_llr_min_high_nor NOR2x1_ASAP7_75t_R]
set ao21 [new_cell eco_llr0_ao AO21x1_ASAP7_75t_R]

$driver(0) disconnect
$driver(0) connect $bit0_low
[$nor3 findITerm A] connect $sign_low
[$nor3 findITerm B] connect [$driver(1) getNet]
[$nor3 findITerm C] connect [$driver(2) getNet]
[$nor3 findITerm Y] connect $low_sign_12
[$nor2 findITerm A] connect [$driver(3) getNet]
[$nor2 findITerm B] connect [$driver(4) getNet]
[$nor2 findITerm Y] connect $low_34
[$ao21 findITerm A1] connect $low_sign_12
[$ao21 findITerm A2] connect $low_34
[$ao21 findITerm B] connect $bit0_low
[$ao21 findITerm Y] connect $bit0_net
global_connect

set new_cells [list $nor3 $nor2 $ao21]
set touched_nets [list $bit0_net $bit0_low $low_sign_12 $low_34 $sign_low]
foreach bit {1 2 3 4} { lappend touched_nets [$driver($bit) getNet] }

# PLACEMENT
# The new cells start beside the bit 0 gate and take free sites near it. Every
# other cell is locked while the placer legalizes them, and gets its own
# status back afterwards. The fillers come out first and go back after.
remove_fillers
set anchor [[$driver(0) getInst] getLocation]
foreach inst $new_cells {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
}
set held [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $held { [$block findInst $name] setPlacementStatus $status }
foreach inst $new_cells {
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]"
}
check_placement -verbose

# ROUTING
# Only nets whose pins changed lose their wires. The incremental global route
# gives them guides, and the detailed router routes them among the others.
global_route -start_incremental
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/eco_routed.spef
read_spef $reports/eco_routed.spef
report_checks -path_delay max -scene slow -through [get_nets [$bit0_net getName]] -fields {fanout cap slew} -digits 1 > $reports/eco_bit0.rpt
set routed_setup [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
puts "eco: routed setup [format %.1f $routed_setup] ps (start [format %.1f $start_setup]), hold [format %.1f $routed_hold] ps (start [format %.1f $start_hold])"
if {$routed_setup < 0 || $routed_hold < 0} {
    error "eco: timing is missed after the patch, see $reports/eco_bit0.rpt"
}

# FILL
set fill_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${size}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
set violations 0
foreach category [$block getMarkerCategories] { incr violations [$category getMarkerCount] }
if {$violations > 0 || $antenna_count > 0} {
    error "eco: $violations router violations and $antenna_count antenna violations after fill"
}

# SAVE
write_db $results/route.odb
write_def $results/route.def

# CHANGES
# Fill cells are counted apart, since the fill around the new cells is redone.
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 fill_added 0 fill_removed 0]
set end_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set end_cells $name 1
    set kind [expr {[is_fill $master] ? "fill" : "cells"}]
    if {![dict exists $start_cells $name]} {
        dict incr counts ${kind}_added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    if {$kind eq "cells" && $master ne $start_master} { dict incr counts cells_resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { dict incr counts ${kind}_moved }
}
dict for {name data} $start_cells {
    if {![dict exists $end_cells $name]} {
        dict incr counts [expr {[is_fill [lindex $data 0]] ? "fill_removed" : "cells_removed"}]
    }
}
set file [open $reports/eco_summary.rpt w]
dict for {key value} $counts { puts $file [format "%-18s %s" $key $value] }
puts $file [format "%-18s %s" nets_touched [llength $touched_nets]]
puts $file [format "%-18s %.1f" setup_start_ps $start_setup]
puts $file [format "%-18s %.1f" setup_eco_ps $routed_setup]
puts $file [format "%-18s %.1f" hold_start_ps $start_hold]
puts $file [format "%-18s %.1f" hold_eco_ps $routed_hold]
puts $file [format "%-18s %s" router_violations $violations]
puts $file [format "%-18s %s" antenna_violations $antenna_count]
close $file
