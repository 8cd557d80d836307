source [file dirname [info script]]/corners.tcl

# DESIGN
open_stage cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# TILE SHAPES
# The tile's layout has shapes that its abstract does not show: vias at the
# ends of its straps stand up to 23 nm past its edges on M3 to M5, and beside
# the pins lie the pins' own wires on M5. Each becomes a routing obstruction
# in every tile, so that the top's wires keep their spacing to it. The
# obstructions go again once the wires are in: the real shapes are in the
# tile's GDS, and a checker that reads the DEF would count every wire to a
# pin that abuts one.
set file [open $::env(TILE_SHAPES)]
set shapes [lmap line [split [string trim [read $file]] \n] {
  if {[string match #* $line]} continue
  set line
}]
close $file
set obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  set height [expr {[$master getHeight] / double($dbu)}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set flip_x [expr {[$inst getOrient] in {MY R180}}]
  set flip_y [expr {[$inst getOrient] in {MX R180}}]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$flip_x} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$flip_y} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      {*}[lmap value [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] { expr {round($value * $dbu)} }]]
  }
}
puts "route: [llength $obstructions] obstructions for shapes of the tiles"

# GLOBAL ROUTE
# The router keeps a route with overflow where the gcells still have free
# tracks, and writes the congestion report only then. A report stops the stage.
set congestion_report $reports/route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set overflow_edges [regexp -all {violation type} [read $file]]
  close $file
  error "route: global route overflows at $overflow_edges places, see $congestion_report"
}
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set violations 0
foreach category [$block getMarkerCategories] {
  incr violations [$category getMarkerCount]
}
if {$violations > 0} {
  error "route: $violations router violations after fill"
}

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_skew -digits 1 -include_internal_latency > $reports/route_skew.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/route_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

write_summary $reports/route_summary.rpt {slow fast} [dict create router_violations $violations]
