foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# ECO AREA
# The spare gates that the ECO wired in are those on a net named eco_*. The
# window holds them, and only the nets on their pins are drawn, under the
# analog type that this session gives them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 2.0
set gates {}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] && [lsearch -exact $gates $inst] < 0} { lappend gates $inst }
    }
}
if {[llength $gates] == 0} { error "picture: no spare gate on an eco_ net in $::env(PICTURE_DEF)" }
set boxes {}
foreach inst $gates {
    lappend boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $net setSigType ANALOG
        foreach other [$net getITerms] { lappend boxes [[$other getInst] getBBox] }
    }
}
set x1 [expr {max(0.0, [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $margin)}]
set y1 [expr {max(0.0, [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $margin)}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $margin}]
puts "picture: [llength $gates] spare gates, window ($x1 $y1) to ($x2 $y2) um"

save_image -area [list $x1 $y1 $x2 $y2] -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Analog true} \
    $::env(PICTURE)
