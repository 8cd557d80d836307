# EDGE STRIP
# The raw abstract grows shapes until they merge. Along the pin edge the
# merged M5 blockage covers the pins, and a blockage wider than the least
# width asks the top's wires for the wide spacing of M5 (0.072 um against
# 0.024), which pins on every other track cannot give. In a strip of
# edge_depth along the edge, the blockages on the pin layer and the layer
# above are replaced by the drawn shapes. Shapes of a pin's own net in the
# pin's column are left out, so that the top's wire can reach the pin.
# Shapes are also cut back to the die, which the grid's M5 straps and the
# rails overhang, and the supply pins keep their M6 straps alone.
set edge_depth 0.5
set tech [[ord::get_db] getTech]
set pin_layer [$tech findLayer $IO_PLACER_V]
set edge_layers [list $IO_PLACER_V [[$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]] getName]]
set supply_layer $MAX_ROUTING_LAYER
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set strip_bottom [expr {$die_height - round($edge_depth * $dbu)}]

# PIN COLUMNS
set columns [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $IO_PLACER_V} continue
            dict lappend columns [[$bterm getNet] getName] [list [$box xMin] [$box xMax]]
        }
    }
}

# DRAWN SHAPES IN THE STRIP
set strip_shapes [dict create]
proc keep_shape {layer net x1 y1 x2 y2} {
    global strip_shapes columns edge_layers strip_bottom die_width die_height IO_PLACER_V
    if {$layer ni $edge_layers || $y2 <= $strip_bottom || $y1 >= $die_height} return
    if {$layer eq $IO_PLACER_V && [dict exists $columns $net]} {
        foreach column [dict get $columns $net] {
            if {$x1 >= [lindex $column 0] && $x2 <= [lindex $column 1]} return
        }
    }
    set box [list [expr {max($x1, 0)}] [expr {max($y1, $strip_bottom)}] [expr {min($x2, $die_width)}] [expr {min($y2, $die_height)}]]
    dict set strip_shapes $layer $box 1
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
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                keep_shape [[$box getTechLayer] getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach box $boxes {
                keep_shape [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# REWRITE
proc rect_line {indent x1 y1 x2 y2} {
    format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x1 $y1 $x2 $y2
}

set file [open $raw_lef]
set lines [split [read $file] \n]
close $file
set output [open $results/$design.lef w]
set section ""
set use SIGNAL
set layer ""
set written {}
set strip_top [expr {double($die_height) / $dbu}]
set strip_low [expr {double($strip_bottom) / $dbu}]
foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
        set section pin
        set use SIGNAL
    }
    regexp {^\s*USE\s+(\w+)} $line -> use
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        foreach edge_layer $edge_layers {
            if {$edge_layer in $written || ![dict exists $strip_shapes $edge_layer]} continue
            puts $output "    LAYER $edge_layer ;"
            dict for {box -} [dict get $strip_shapes $edge_layer] {
                puts $output [rect_line "      " {*}[lmap value $box { expr {double($value) / $dbu} }]]
            }
        }
        set section ""
    }
    if {[regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
        if {$section eq "pin" && $use in {POWER GROUND} && $layer ne $supply_layer} continue
        puts $output $line
        if {$section eq "obs" && $layer in $edge_layers && [dict exists $strip_shapes $layer]} {
            dict for {box -} [dict get $strip_shapes $layer] {
                puts $output [rect_line "$indent  " {*}[lmap value $box { expr {double($value) / $dbu} }]]
            }
            lappend written $layer
        }
        continue
    }
    if {![regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
        puts $output $line
        continue
    }
    if {$section eq "pin" && $use in {POWER GROUND} && $layer ne $supply_layer} continue
    set top [expr {$section eq "obs" && $layer in $edge_layers ? $strip_low : $strip_top}]
    set x1 [expr {max($x1, 0.0)}]
    set y1 [expr {max($y1, 0.0)}]
    set x2 [expr {min($x2, double($die_width) / $dbu)}]
    set y2 [expr {min($y2, $top)}]
    if {$x2 - $x1 < 1e-4 || $y2 - $y1 < 1e-4} continue
    puts $output [rect_line $indent $x1 $y1 $x2 $y2]
}
close $output
