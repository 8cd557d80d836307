set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# GROUP CENTRES
set spare_core [$spare_block getCoreArea]
set spare_centres {}
if {[info exists SPARE_GRID] && [llength $SPARE_GRID]} {
    lassign $SPARE_GRID spare_columns spare_rows
    set step_x [expr {double([$spare_core dx]) / $spare_columns}]
    set step_y [expr {double([$spare_core dy]) / $spare_rows}]
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            lappend spare_centres [list [expr {round([$spare_core xMin] + ($column + 0.5) * $step_x)}] \
                                        [expr {round([$spare_core yMin] + ($row + 0.5) * $step_y)}]]
        }
    }
} elseif {[info exists SPARE_POINTS] && [llength $SPARE_POINTS]} {
    foreach point $SPARE_POINTS {
        lappend spare_centres [lmap value $point { expr {round($value * $spare_dbu)} }]
    }
} else {
    error "spare_cells: neither SPARE_GRID nor SPARE_POINTS is set"
}

# ROWS
# Rows are keyed by their index above the lowest one. Rows cut by macros
# share an index, each with its own span.
set spare_rows_at [dict create]
set spare_row_height 0
set spare_row_base {}
set spare_row_list {}
foreach row [$spare_block getRows] {
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set spare_row_height [[$row getSite] getHeight]
    if {$spare_row_base eq "" || $y < $spare_row_base} { set spare_row_base $y }
    lappend spare_row_list [list $y $x [expr {$x + $spacing * [$row getSiteCount]}] $spacing [$row getOrient]]
}
foreach entry $spare_row_list {
    dict lappend spare_rows_at [expr {([lindex $entry 0] - $spare_row_base) / $spare_row_height}] [lrange $entry 1 end]
}

# OBSTACLES
# Each row index collects the x spans that a spare cell must stay out of.
set spare_obstacles [dict create]
proc block_span {xmin ymin xmax ymax} {
    set first [expr {int(floor(double($ymin - $::spare_row_base) / $::spare_row_height))}]
    set last [expr {int(ceil(double($ymax - $::spare_row_base) / $::spare_row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::spare_obstacles $index [list $xmin $xmax]
    }
}

foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The via stacks that take the M5 straps down to the M2 rails reach into the
# rows on either side, so cells are kept clear of them to leave their pins
# open to the router. The rails themselves sit on the row edges and block
# nothing.
foreach net [$spare_block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getRoutingLevel] ni {2 3}} continue
            } else {
                if {[[$sbox getTechLayer] getRoutingLevel] ni {3 4}} continue
            }
            block_span [$sbox xMin] [expr {[$sbox yMin] + 1}] [$sbox xMax] [expr {[$sbox yMax] - 1}]
        }
    }
}

# Returns {distance x y orient} of the free site span nearest to the point,
# with x the lower left corner, or {} where none is free.
proc nearest_slot {target_x target_y width} {
    set best {}
    set centre_index [expr {int(floor(double($target_y - $::spare_row_base) / $::spare_row_height))}]
    set indices [lsort -integer [dict keys $::spare_rows_at]]
    set first [lindex $indices 0]
    set last [lindex $indices end]
    for {set reach 0} {$centre_index - $reach >= $first || $centre_index + $reach <= $last} {incr reach} {
        set distance_y [expr {($reach > 0 ? $reach - 1 : 0) * $::spare_row_height}]
        if {[llength $best] && $distance_y > [lindex $best 0]} break
        foreach index [lsort -unique [list [expr {$centre_index - $reach}] [expr {$centre_index + $reach}]]] {
            if {![dict exists $::spare_rows_at $index]} continue
            set y [expr {$::spare_row_base + $index * $::spare_row_height}]
            set spans [lsort -integer -index 0 [expr {[dict exists $::spare_obstacles $index] ? [dict get $::spare_obstacles $index] : {}}]]
            foreach row [dict get $::spare_rows_at $index] {
                lassign $row row_start row_end site orient
                set gap_start $row_start
                foreach span [concat $spans [list [list $row_end $row_end]]] {
                    lassign $span span_start span_end
                    set low [expr {$row_start + int(ceil(double($gap_start - $row_start) / $site)) * $site}]
                    set high [expr {$row_start + int(floor(double(min($span_start, $row_end) - $width - $row_start) / $site)) * $site}]
                    if {$low <= $high} {
                        set x [expr {$row_start + round(double($target_x - $width / 2 - $row_start) / $site) * $site}]
                        set x [expr {min(max($x, $low), $high)}]
                        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $::spare_row_height / 2 - $target_y)}]
                        if {![llength $best] || $distance < [lindex $best 0]} {
                            set best [list $distance $x $y $orient]
                        }
                    }
                    set gap_start [expr {max($gap_start, $span_end)}]
                    if {$gap_start >= $row_end} break
                }
            }
        }
    }
    return $best
}

# GROUPS
# Both constants are kept in every group, so a change that needs one finds
# it beside the gates. NOR2 and OAI21 inputs go high and the rest low, which
# splits the load between the two tie cells.
set spare_tie_high_functions {NOR2 OAI21}
set spare_gates 0
set spare_ties 0
set spare_report [open $reports/spare_cells.rpt w]
puts $spare_report [format "%-10s %9s %9s %9s %9s" group x_um y_um target_x target_y]

set group 0
foreach centre $spare_centres {
    lassign $centre target_x target_y
    set prefix [format "spare_g%02d" $group]
    set low_net [odb::dbNet_create $spare_block ${prefix}_low]
    set high_net [odb::dbNet_create $spare_block ${prefix}_high]
    set members [concat [list $SPARE_TIE_LOW $SPARE_TIE_HIGH] $SPARE_CELLS]
    set used [dict create]
    set placed {}
    foreach master_name $members {
        set master [$spare_db findMaster $master_name]
        if {$master eq "NULL"} { error "spare_cells: no LEF master $master_name" }
        if {![regexp {^([A-Z]+[0-9]*?)(x|xp)[0-9]} $master_name -> function]} {
            error "spare_cells: cannot name the function of $master_name"
        }
        set count [expr {[dict exists $used $function] ? [dict get $used $function] : 0}]
        dict set used $function [expr {$count + 1}]
        set inst [odb::dbInst_create $spare_block $master "${prefix}_[string tolower $function]_$count"]

        set width [$master getWidth]
        set slot [nearest_slot $target_x $target_y $width]
        if {![llength $slot]} { error "spare_cells: no free site for [$inst getName]" }
        lassign $slot - x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        block_span $x [expr {$y + 1}] [expr {$x + $width}] [expr {$y + $spare_row_height - 1}]
        lappend placed [list $x $y]

        # tie nets
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$function eq "TIELO" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $low_net }
            if {$function eq "TIEHI" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $high_net }
            if {[string match TIE* $function] || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect [expr {$function in $spare_tie_high_functions ? $high_net : $low_net}]
        }
        $inst setDoNotTouch 1
        if {[string match TIE* $function]} { incr spare_ties } else { incr spare_gates }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1

    set xs [lmap point $placed { lindex $point 0 }]
    set ys [lmap point $placed { lindex $point 1 }]
    puts $spare_report [format "%-10s %9.3f %9.3f %9.3f %9.3f" $prefix \
        [expr {[tcl::mathfunc::min {*}$xs] / double($spare_dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($spare_dbu)}] \
        [expr {$target_x / double($spare_dbu)}] [expr {$target_y / double($spare_dbu)}]]
    incr group
}
close $spare_report

# SUPPLY PINS
global_connect
puts "spare cells: $spare_gates gates and $spare_ties tie cells in $group groups"
