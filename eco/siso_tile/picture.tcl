foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# ECO AREA
# A window around the cells that the ECO added, which are highlighted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 3.0
set boxes {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    lappend boxes [$inst getBBox]
}
if {[llength $boxes] == 0} { error "picture: no ECO cell in $::env(PICTURE_DEF)" }
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $margin}]
# Signal wires are shown only for the nets of the new cells, which take the
# analog type in this session so that the viewer can show them alone.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[string match eco_* [[$iterm getInst] getName]]} { $net setSigType ANALOG; break }
    }
}

save_image -area [list $x1 $y1 $x2 $y2] -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Analog true} \
    $::env(PICTURE)
