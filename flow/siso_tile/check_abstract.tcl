proc check_abstract {path pin_layer spacing_rule supply_layer} {
    lassign $spacing_rule min_width spacing wide_spacing
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set width 0
    set height 0
    set pins {}
    set blockages {}
    set faults [dict create]
    set section ""
    set name ""
    set use SIGNAL
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} continue
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs; continue }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set section pin; set use SIGNAL; continue }
        if {[regexp {^\s*USE\s+(\w+)} $line -> use]} continue
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
        if {![regexp {RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} continue
        if {$x1 < 0 || $y1 < 0 || $x2 > $width + 1e-6 || $y2 > $height + 1e-6} {
            dict lappend faults "shapes outside the die" "$section $name $layer ($x1 $y1 $x2 $y2)"
        }
        if {$section eq "pin" && $use in {POWER GROUND} && $layer ne $supply_layer} {
            dict lappend faults "supply pin shapes off $supply_layer" "$name $layer ($x1 $y1 $x2 $y2)"
        }
        if {$section eq "pin" && $use eq "SIGNAL" && $layer eq $pin_layer} { lappend pins [list $name $x1 $y1 $x2 $y2] }
        if {$section eq "obs" && $layer eq $pin_layer} { lappend blockages [list $x1 $y1 $x2 $y2] }
    }
    if {$width == 0} { dict lappend faults "no macro size" $path }
    if {![llength $pins]} { dict lappend faults "no signal pin on $pin_layer" $path }

    # PIN ACCESS
    # Nothing on the pin layer within its spacing of the pin, from the pin to
    # the edge it touches. Blockages wider than the least width take the wide
    # spacing.
    foreach pin $pins {
        lassign $pin name x1 y1 x2 y2
        if {$y2 > $height - 1e-6} {
            set low $y1
            set high $height
        } elseif {$y1 < 1e-6} {
            set low 0
            set high $y2
        } else {
            dict lappend faults "pins off the north and south edges" $name
            continue
        }
        foreach box $blockages {
            lassign $box a1 b1 a2 b2
            set gap [expr {min($a2 - $a1, $b2 - $b1) > $min_width + 1e-6 ? $wide_spacing : $spacing}]
            if {$a1 < $x2 + $gap - 1e-6 && $a2 > $x1 - $gap + 1e-6 && $b1 < $high - 1e-6 && $b2 > $low + 1e-6} {
                dict lappend faults "pins covered by a $pin_layer blockage" "$name under ($box)"
                break
            }
        }
    }

    if {[dict size $faults]} {
        set text "$path:"
        dict for {kind items} $faults {
            append text "\n  [llength $items] $kind, such as [join [lrange $items 0 2] {; }]"
        }
        error $text
    }
    puts "$path: [llength $pins] pins on $pin_layer open to the edge, supply pins on $supply_layer"
}

# STANDALONE
# tclsh check_abstract.tcl LEF PIN_LAYER "MIN_WIDTH SPACING WIDE_SPACING" SUPPLY_LAYER
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[llength $argv] != 4} {
        puts stderr "usage: tclsh check_abstract.tcl LEF PIN_LAYER \"MIN_WIDTH SPACING WIDE_SPACING\" SUPPLY_LAYER"
        exit 2
    }
    if {[catch {check_abstract {*}$argv} message]} {
        puts stderr $message
        exit 1
    }
}
