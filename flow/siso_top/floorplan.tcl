source [file dirname [info script]]/setup.tcl

# DESIGN
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF master $name"
  }
  list [um [$master getWidth]] [um [$master getHeight]]
}

proc instances_of {master_name count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  lsort -dictionary $found
}

# SCAN CELLS
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. D, CLK and
# QN keep their nets, and SE and SI are joined when the chains are stitched
# after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx$size$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan cells: $swapped flops swapped"

# SIZES
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $port_sram] port_sram_width port_sram_height
lassign [master_size $spine_sram] spine_sram_width spine_sram_height

# OUTLINE
# Columns step on the site grid and stay one M5 track under the channel
# rule, because place_macro may move a tile by a track to put its pins on
# track.
set channel_max 12.0
set tile_pitch [expr {floor(($tile_width + $channel_max - 0.048) / $site_width) * $site_width}]
set edge_margin 5.0
set core_margin [expr {4 * $row_height}]
set die_width [expr {2 * $edge_margin + 3 * $tile_pitch + $tile_width}]

set port_strip 8.0
set band_gap $BAND_GAP
if {$BOUNDARY_SRAM_REGION eq "spine"} {
  set band_height [expr {$port_sram_height + $port_strip}]
  set spine_south $SPINE_MARGIN_SOUTH
  set spine_north $SPINE_MARGIN_NORTH
  set spine_height [expr {$spine_sram_height + $spine_south + $spine_north}]
} elseif {$BOUNDARY_SRAM_REGION eq "band"} {
  if {![string is double -strict $SPINE_HEIGHT] || $SPINE_HEIGHT <= 0} {
    error "floorplan: boundary SRAMs in the band need a SPINE_HEIGHT in um, not '$SPINE_HEIGHT'"
  }
  set band_height [expr {max($port_sram_height, $spine_sram_height) + $port_strip}]
  set spine_height $SPINE_HEIGHT
} else {
  error "floorplan: BOUNDARY_SRAM_REGION is '$BOUNDARY_SRAM_REGION', not spine or band"
}
set top_margin $TOP_MARGIN
set die_height [expr {$band_height + $band_gap + 2 * $tile_height + $spine_height + $top_margin}]

set core_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# The outline is fixed in the settings. It must be the one that the tile and
# the margins above give, so a changed tile stops here.
if {[llength $DIE_AREA]} {
  lassign $DIE_AREA - - fixed_width fixed_height
  if {abs($fixed_width - $die_width) > 0.001 || abs($fixed_height - $die_height) > 0.001} {
    error [format "floorplan: the tile and margins give %.3f x %.3f um, the fixed outline is %.3f x %.3f um" \
      $die_width $die_height $fixed_width $fixed_height]
  }
}

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc on_rows {y} {
  expr {$::core_margin + [snap [expr {$y - $::core_margin}] $::row_height]}
}

proc on_sites {x} {
  expr {$::core_margin + [snap [expr {$x - $::core_margin}] $::site_width]}
}

# TILES
# Tile t sits in column t mod 4. The upper row is mirrored, so that both rows
# turn their pin edges to the spine.
set lower_y [on_rows [expr {$band_height + $band_gap}]]
set spine_y [expr {$lower_y + $tile_height}]
set upper_y [on_rows [expr {$spine_y + $spine_height}]]

foreach name [instances_of $tile_master 8] {
  if {![regexp {(\d+)\D*$} $name -> index] || $index > 7 || [info exists tile($index)]} {
    error "cannot tell the tile number of $name"
  }
  set tile($index) $name
  set x [on_sites [expr {$edge_margin + ($index % 4) * $tile_pitch}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation MX
  }
}

# SOUTH BAND MACROS
# The pairs sit at the quarter points of the band, the west macro of each
# mirrored so that both face a gap wide enough for tapped rows. The hold
# buffers of the macro inputs go there.
set port_srams [instances_of $port_sram 8]
set pair_gap 20.0
set pair_width [expr {2 * $port_sram_width + $pair_gap}]
set band_sram_y [on_rows [expr {$band_height - $port_sram_height}]]

for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$die_width * (2 * $pair + 1) / 8.0}]
  place_macro -macro_name [lindex $port_srams [expr {2 * $pair}]] \
    -location [list [on_sites [expr {$centre - $pair_width / 2}]] $band_sram_y] -orientation MY
  place_macro -macro_name [lindex $port_srams [expr {2 * $pair + 1}]] \
    -location [list [on_sites [expr {$centre + $pair_gap / 2}]] $band_sram_y] -orientation R0
}

# BOUNDARY MACROS
set spine_srams [instances_of $spine_sram 3]
if {$BOUNDARY_SRAM_REGION eq "spine"} {
  # Each spine macro has a pin channel of its own on its west side.
  set pin_channel 28.0
  set spine_step [expr {$spine_sram_width + $pin_channel}]
  set spine_x [expr {($die_width - 3 * $spine_step) / 2 + $pin_channel}]
  set spine_sram_y [on_rows [expr {$spine_y + $spine_south}]]

  for {set i 0} {$i < 3} {incr i} {
    place_macro -macro_name [lindex $spine_srams $i] \
      -location [list [on_sites [expr {$spine_x + $i * $spine_step}]] $spine_sram_y] -orientation R0
  }
} else {
  # Macro i fills the gap between pairs i and i + 1, under the channel
  # between tiles i and i + 1, with its tops level with the band's.
  set boundary_y [on_rows [expr {$band_height - $spine_sram_height}]]
  for {set i 0} {$i < 3} {incr i} {
    set west_box [[$block findInst [lindex $port_srams [expr {2 * $i + 1}]]] getBBox]
    set east_box [[$block findInst [lindex $port_srams [expr {2 * $i + 2}]]] getBBox]
    if {$BOUNDARY_SRAM_ORIENT eq "R0"} {
      set x [expr {[um [$east_box xMin]] - $BOUNDARY_SRAM_BACK_GAP - $spine_sram_width}]
    } elseif {$BOUNDARY_SRAM_ORIENT eq "MY"} {
      set x [expr {[um [$west_box xMax]] + $BOUNDARY_SRAM_BACK_GAP}]
    } else {
      error "floorplan: BOUNDARY_SRAM_ORIENT is '$BOUNDARY_SRAM_ORIENT', not R0 or MY"
    }
    place_macro -macro_name [lindex $spine_srams $i] \
      -location [list [on_sites $x] $boundary_y] -orientation $BOUNDARY_SRAM_ORIENT
  }
}

set macros [concat [lmap index {0 1 2 3 4 5 6 7} {set tile($index)}] $port_srams $spine_srams]
foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# REPORT
set report [open $reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core margin %.3f um, tile %.3f x %.3f um" \
  $die_width $die_height $core_margin $tile_width $tile_height]
puts $report [format "%-44s %-16s %-4s %9s %9s %9s %9s" instance master orient llx lly urx ury]
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-44s %-16s %-4s %9.3f %9.3f %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# CHANNELS
# Soft blockages keep global placement out of the narrow channels beside and
# between the tiles, which are left to routing, repair buffers and
# legalization.
set narrow 15.0
set core [$block getCoreArea]
set widest 0.0
foreach row {{0 1 2 3} {4 5 6 7}} {
  set edges [list [um [$core xMin]]]
  foreach index $row {
    set box [[$block findInst $tile($index)] getBBox]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lappend edges [um [$core xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set i 0
  foreach {west east} $edges {
    if {$i > 0 && $i < 4} {
      puts $report [format "channel between tiles %d and %d: %.3f um" \
        [lindex $row [expr {$i - 1}]] [lindex $row $i] [expr {$east - $west}]]
      set widest [expr {max($widest, $east - $west)}]
    }
    if {$east - $west < $narrow} {
      create_blockage -region [list $west $bottom $east $top] -soft
    }
    incr i
  }
}
close $report
if {$widest > $channel_max} {
  error [format "tile channel of %.3f um is over %.1f um" $widest $channel_max]
}

# ROWS AND TAPS
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1]

save_stage floorplan
