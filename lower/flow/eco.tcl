source flow/siso_top/corners.tcl

# DESIGN
open_stage route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc fail {message} { error "eco: $message" }

proc extracted {name} {
  extract_parasitics
  write_spef $::reports/eco_$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::reports/eco_$name.spef
  }
}

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
extracted start
set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]
report_checks -path_delay max -scene slow -group_path_count 6 -fields {fanout cap slew} -digits 1 > $reports/eco_start_setup.rpt

# SIZING
# The routed top misses setup by a few ps on input paths whose hold buffers
# were added on global routes. Only cells on paths under the margin are
# sized, with no buffer added or removed, so the hold buffers stay.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -sequence size,vt_swap -skip_buffer_removal
detailed_placement
check_placement -verbose

# ROUTING
# Nets on a resized or moved cell lose their wires. The tiles' shapes that
# their abstract leaves out keep the router's wires at their spacing, as in
# the route stage, and go again afterwards.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    fail "$name was added"
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}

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

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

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
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
set violations 0
foreach category [$block getMarkerCategories] {
  incr violations [$category getMarkerCount]
}
if {$violations > 0} {
  fail "$violations router violations after fill"
}
save_stage eco

# TIMING
extracted routed
set routed_setup [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
report_checks -path_delay max -scene slow -group_path_count 6 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 6 -digits 1 > $reports/eco_hold.rpt

set counts [dict create cells_resized 0 cells_moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [string match FILLER* [[$inst getMaster] getName]]
      || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts cells_resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts cells_moved
  }
}
set file [open $reports/eco_summary.rpt w]
dict for {key value} $counts {
  puts $file [format "%-18s %s" $key $value]
}
puts $file [format "%-18s %s" nets_rerouted [dict size $touched]]
puts $file [format "%-18s %.1f" setup_start_ps $start_setup]
puts $file [format "%-18s %.1f" setup_eco_ps $routed_setup]
puts $file [format "%-18s %.1f" hold_start_ps $start_hold]
puts $file [format "%-18s %.1f" hold_eco_ps $routed_hold]
puts $file [format "%-18s %s" router_violations $violations]
close $file
if {$routed_setup < 0 || $routed_hold < 0} {
  fail "timing is missed after the change, see $reports/eco_setup.rpt and $reports/eco_hold.rpt"
}
