# PIN EDGES
# The raw abstract grows shapes until they merge, and along the pin edges the
# merged blockages cover the pins. For each pin layer, a strip of
# edge_depth along the edge that carries its pins loses its blockages, and
# the drawn shapes in the strip stand in for them. Shapes of a pin's own net
# level with the pin are left out, so that a wire from outside can reach it.
set edge_depth 0.5
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set depth [expr {round($edge_depth * $dbu)}]

proc edge_of {box} {
  lassign $::die_box x1 y1 x2 y2
  if {[$box xMin] == $x1} { return west }
  if {[$box xMax] == $x2} { return east }
  if {[$box yMin] == $y1} { return south }
  if {[$box yMax] == $y2} { return north }
  return ""
}

# {x1 y1 x2 y2} of the strip along an edge, in database units.
proc strip_of {edge} {
  lassign $::die_box x1 y1 x2 y2
  switch $edge {
    west { list $x1 $y1 [expr {$x1 + $::depth}] $y2 }
    east { list [expr {$x2 - $::depth}] $y1 $x2 $y2 }
    south { list $x1 $y1 $x2 [expr {$y1 + $::depth}] }
    north { list $x1 [expr {$y2 - $::depth}] $x2 $y2 }
  }
}

set strips [dict create]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      if {$edge eq ""} {
        error "abstract: pin [$bterm getName] is off the die edge"
      }
      if {[dict exists $strips $layer] && [dict get $strips $layer] ne $edge} {
        error "abstract: $layer has pins on the $edge and [dict get $strips $layer] edges"
      }
      dict set strips $layer $edge
      lappend pins [list [[$bterm getNet] getName] $layer $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# DRAWN SHAPES IN THE STRIPS
set own [dict create]
foreach pin $pins {
  lassign $pin net layer edge x1 y1 x2 y2
  dict lappend own $net,$layer [expr {$edge in {west east} ? [list $y1 $y2] : [list $x1 $x2]}]
}

set strip_shapes [dict create]
proc keep_shape {layer net x1 y1 x2 y2} {
  global strips strip_shapes own
  if {![dict exists $strips $layer]} {
    return
  }
  set edge [dict get $strips $layer]
  lassign [strip_of $edge] s1 t1 s2 t2
  if {$x2 <= $s1 || $x1 >= $s2 || $y2 <= $t1 || $y1 >= $t2} {
    return
  }
  if {[dict exists $own $net,$layer]} {
    foreach span [dict get $own $net,$layer] {
      lassign $span low high
      if {$edge in {west east} ? ($y1 < $high && $y2 > $low) : ($x1 < $high && $x2 > $low)} {
        return
      }
    }
  }
  dict set strip_shapes $layer [list [expr {max($x1, $s1)}] [expr {max($y1, $t1)}] [expr {min($x2, $s2)}] [expr {min($y2, $t2)}]] 1
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        keep_shape [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        keep_shape [[$box getTechLayer] getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}] {
        keep_shape [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# TILE SHAPES
# The tiles' abstracts leave out the vias that stand past their edges and the
# pins' own wires beside their pins. In the block they are inner shapes like
# any other, so each tile's copy goes into the blockages.
set file [open $::env(TILE_SHAPES)]
set tile_shapes [lmap line [split [string trim [read $file]] \n] {
  if {[string match #* $line]} continue
  set line
}]
close $file
set tile_obstructions [dict create]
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
  foreach shape $tile_shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$flip_x} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$flip_y} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    dict lappend tile_obstructions $layer [format "RECT %.4f %.4f %.4f %.4f ;" \
      [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
}

# REWRITE
proc rect_line {indent box} {
  format "%sRECT %.4f %.4f %.4f %.4f ;" $indent {*}[lmap value $box { expr {double($value) / $::dbu} }]
}

proc write_strip {output layer indent} {
  if {[dict exists $::strip_shapes $layer]} {
    dict for {box -} [dict get $::strip_shapes $layer] {
      puts $output [rect_line $indent $box]
    }
  }
}

set file [open $raw_lef]
set lines [split [read $file] \n]
close $file
set output [open $abstract_lef w]
set section ""
set layer ""
set written {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  }
  if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    foreach strip_layer [dict keys $strips] {
      if {$strip_layer ni $written && [dict exists $strip_shapes $strip_layer]} {
        puts $output "    LAYER $strip_layer ;"
        write_strip $output $strip_layer "      "
      }
    }
    dict for {tile_layer rects} $tile_obstructions {
      puts $output "    LAYER $tile_layer ;"
      foreach rect $rects {
        puts $output "      $rect"
      }
    }
    set section ""
  }
  if {[regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
    puts $output $line
    if {$section eq "obs" && [dict exists $strips $layer] && $layer ni $written} {
      write_strip $output $layer "$indent  "
      lappend written $layer
    }
    continue
  }
  if {$section ne "obs" || ![dict exists $strips $layer]
      || ![regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
    puts $output $line
    continue
  }
  switch [dict get $strips $layer] {
    west { set x1 [expr {max($x1, [$die xMin] / double($dbu) + $edge_depth)}] }
    east { set x2 [expr {min($x2, [$die xMax] / double($dbu) - $edge_depth)}] }
    south { set y1 [expr {max($y1, [$die yMin] / double($dbu) + $edge_depth)}] }
    north { set y2 [expr {min($y2, [$die yMax] / double($dbu) - $edge_depth)}] }
  }
  if {$x2 - $x1 > 1e-4 && $y2 - $y1 > 1e-4} {
    puts $output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x1 $y1 $x2 $y2]
  }
}
close $output
