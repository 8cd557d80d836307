# Placed cell density of a level, as pictures and a table.
#
# Reads the placed DEF (DENSITY_DEF) and writes:
#   DENSITY_PICTURE       the whole level under the placement density heat map
#   DENSITY_PICTURE_DIR   for siso_top, one picture each of the spine and the
#                         south band, named siso_top_spine_density.png and
#                         siso_top_south_density.png
#   DENSITY_REPORT        the density of each region (below) and of each row
#                         of the tile's south and west bands
#   DENSITY_CSV           the heat map's bins, as the viewer computes them
#
# Density is the standard-cell area inside a region over the row area inside
# it, so macros, their halos and the space between rows are left out of both.
# Tap cells are counted apart, so that a row that holds only taps shows as
# empty. The heat map counts macros as full.
#
# Regions
#   siso_tile  the four quarters of the core, split at its middle, and bands
#              of BAND_DEPTH along the south and west edges
#   siso_top   the spine (between the two tile rows) and the south band
#              (below the lower tile row), each cut into the four tile
#              columns

foreach lef $::env(LEF_FILES) { read_lef $lef }
if {[info exists ::env(MACRO_LEF_FILES)]} {
  foreach lef $::env(MACRO_LEF_FILES) { read_lef $lef }
}
read_def $::env(DENSITY_DEF)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set band_depth 4.0
set bin [expr {$design eq "siso_tile" ? 4.0 : 8.0}]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Overlap area of two boxes {x0 y0 x1 y1}, in dbu squared.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}

proc box_of {object} {
  set b [$object getBBox]
  list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}

# CELLS AND ROWS
set rows {}
foreach row [$block getRows] { lappend rows [box_of $row] }
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [box_of $inst]]
    continue
  }
  if {![$inst isPlaced]} {
    error "density: $design has an unplaced cell [$inst getName]"
  }
  set kind [expr {[string match TAPCELL* [$master getName]] ? "tap" : "cell"}]
  lappend cells [list $kind [box_of $inst]]
}
if {[llength $cells] == 0 || [llength $rows] == 0} {
  error "density: $design has no placed cells or no rows"
}

# Region name and box in dbu.
proc region_density {name box} {
  set row_area 0.0
  foreach row $::rows { set row_area [expr {$row_area + [overlap $row $box]}] }
  set area [dict create cell 0.0 tap 0.0]
  foreach item $::cells {
    lassign $item kind cell_box
    dict set area $kind [expr {[dict get $area $kind] + [overlap $cell_box $box]}]
  }
  if {$row_area == 0} {
    error "density: region $name holds no rows"
  }
  lassign $box x0 y0 x1 y1
  list $name [um $x0] [um $y0] [um $x1] [um $y1] [expr {$row_area / $::dbu / $::dbu}] \
    [expr {100.0 * [dict get $area cell] / $row_area}] [expr {100.0 * [dict get $area tap] / $row_area}]
}

set regions {}
lassign $core_box cx0 cy0 cx1 cy1
set all [region_density core $core_box]
if {$design eq "siso_tile"} {
  set mx [expr {($cx0 + $cx1) / 2}]
  set my [expr {($cy0 + $cy1) / 2}]
  lappend regions [region_density "south-west quarter" [list $cx0 $cy0 $mx $my]]
  lappend regions [region_density "south-east quarter" [list $mx $cy0 $cx1 $my]]
  lappend regions [region_density "north-west quarter" [list $cx0 $my $mx $cy1]]
  lappend regions [region_density "north-east quarter" [list $mx $my $cx1 $cy1]]
  lappend regions [region_density "south band" [list $cx0 $cy0 $cx1 [expr {$cy0 + [dbu $band_depth]}]]]
  lappend regions [region_density "west band" [list $cx0 $cy0 [expr {$cx0 + [dbu $band_depth]}] $cy1]]
  lappend regions [region_density "rest of the core" \
    [list [expr {$cx0 + [dbu $band_depth]}] [expr {$cy0 + [dbu $band_depth]}] $cx1 $cy1]]
} else {
  # Tile boxes give the spine, the south band and the columns.
  set tiles {}
  foreach item $macros {
    lassign $item name box
    if {[regexp {^u_tile(\d)$} $name -> index]} { dict set tiles $index $box }
  }
  if {[dict size $tiles] != 8} {
    error "density: expected 8 tiles in $design, found [dict size $tiles]"
  }
  set spine_y0 [lindex [dict get $tiles 0] 3]
  set spine_y1 [lindex [dict get $tiles 4] 1]
  set south_y1 [lindex [dict get $tiles 0] 1]
  set edges [list $cx0]
  foreach index {1 2 3} { lappend edges [lindex [dict get $tiles $index] 0] }
  lappend edges $cx1
  foreach {band y0 y1} [list spine $spine_y0 $spine_y1 "south band" $cy0 $south_y1] {
    lappend regions [region_density "$band, whole" [list $cx0 $y0 $cx1 $y1]]
    foreach column {0 1 2 3} {
      set x0 [lindex $edges $column]
      set x1 [lindex $edges [expr {$column + 1}]]
      lappend regions [region_density "$band, column $column" [list $x0 $y0 $x1 $y1]]
    }
  }
}

# REPORT
set report [open $::env(DENSITY_REPORT) w]
puts $report "Placed cell density of $design, from [file tail $::env(DENSITY_DEF)]"
puts $report "density = standard-cell area / row area inside the region; taps apart"
puts $report ""
puts $report [format "%-24s %8s %8s %8s %8s %10s %7s %7s" region x0_um y0_um x1_um y1_um rows_um2 cells_% taps_%]
foreach region [concat [list $all] $regions] {
  lassign $region name x0 y0 x1 y1 row_area cell tap
  puts $report [format "%-24s %8.3f %8.3f %8.3f %8.3f %10.1f %7.1f %7.1f" $name $x0 $y0 $x1 $y1 $row_area $cell $tap]
}

# The rows of the tile's edge bands, one by one.
if {$design eq "siso_tile"} {
  foreach {band axis} {south y west x} {
    puts $report ""
    puts $report "$band band, by [expr {$axis eq "y" ? "row" : "column of 1 um"}]"
    puts $report [format "%-10s %10s %7s %7s" from_um to_um cells_% taps_%]
    if {$axis eq "y"} {
      set strips {}
      foreach row [lsort -integer -index 1 $rows] {
        if {[lindex $row 1] < $cy0 + [dbu $band_depth]} { lappend strips $row }
      }
    } else {
      set strips {}
      for {set x $cx0} {$x < $cx0 + [dbu $band_depth]} {incr x [dbu 1.0]} {
        lappend strips [list $x $cy0 [expr {$x + [dbu 1.0]}] $cy1]
      }
    }
    foreach strip $strips {
      lassign [region_density strip $strip] - x0 y0 x1 y1 - cell tap
      set from [expr {$axis eq "y" ? $y0 : $x0}]
      set to [expr {$axis eq "y" ? $y1 : $x1}]
      puts $report [format "%-10.3f %10.3f %7.1f %7.1f" $from $to $cell $tap]
    }
  }
}
close $report

# PICTURES
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement ShowLegend 1
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set options [list -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
save_image -width $width {*}$options $::env(DENSITY_PICTURE)
gui::dump_heatmap Placement $::env(DENSITY_CSV)
if {$design eq "siso_top"} {
  foreach {name y0 y1} [list spine $spine_y0 $spine_y1 south $cy0 $south_y1] {
    save_image -width $width -area [list [um $cx0] [um $y0] [um $cx1] [um $y1]] {*}$options \
      $::env(DENSITY_PICTURE_DIR)/siso_top_${name}_density.png
  }
}
