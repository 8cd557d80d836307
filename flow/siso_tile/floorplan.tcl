source [file dirname [info script]]/setup.tcl

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CELLS
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold. Both store the
# complement and drive QN, so D, CLK and QN keep their nets. SE and SI are
# joined when the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set scan_master [$db findMaster SDFHx$size$flavour]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    incr swapped
}
puts "scan cells: $swapped flops swapped"

# OUTLINE
# The core holds the netlist, the buffer that placement adds at each signal
# port, the growth of the placement repairs and the taps at CORE_UTILIZATION.
# Taps take an endcap at each row end and about one cell for every
# 2 x TAP_DISTANCE of row. Rows come in pairs, so that the bottom and top
# edges carry the same rail.
foreach lib [$db getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set port_count [llength [lsearch -all -not -exact [lmap bterm [$block getBTerms] { $bterm getName }] clk]]
set buffer_area [expr {$port_count * [master_area [$db findMaster $PORT_BUFFER_CELL]]}]
set tap_width [expr {double([[$db findMaster $TAP_CELL_NAME] getWidth]) / $dbu}]

if {[llength $DIE_AREA]} {
    lassign $DIE_AREA - - width height
} else {
    set logic_area [expr {$cell_area * (1 + $REPAIR_ALLOWANCE / 100.0) + $buffer_area}]
    set core_area [expr {$logic_area * 100.0 / $CORE_UTILIZATION}]
    for {set pass 0} {$pass < 2} {incr pass} {
        set width [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
        set tap_share [expr {$tap_width * (2.0 / $width + 0.5 / $TAP_DISTANCE)}]
        set core_area [expr {$logic_area / ($CORE_UTILIZATION / 100.0 - $tap_share)}]
    }
    set height [expr {2 * $row_height * ceil(sqrt($core_area * $CORE_ASPECT_RATIO) / (2 * $row_height))}]
    set width [expr {$site_width * ceil($core_area / $height / $site_width)}]
}
puts [format "outline: cells %.1f um2, port buffers %.1f um2, core %.3f x %.3f um" $cell_area $buffer_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] \
    -site $PLACE_SITE
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL_NAME \
    -endcap_master $TAP_CELL_NAME

# POWER
source [file dirname [info script]]/pdn.tcl

# PINS
source [file dirname [info script]]/pins.tcl

# SPARE CELLS
if {[info exists SPARE_CELLS]} {
    source [file dirname [info script]]/../spare_cells.tcl
}

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
