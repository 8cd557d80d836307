# Every signal pin is on the north edge, which faces the spine for the lower
# tile row. The upper row is placed MX, so the same x order faces south there.
# The pins sit on M5, the lowest vertical layer that the top routes to them.
set pin_layer $IO_PLACER_V
set pin_width 0.024
set pin_depth 0.2
set strap_clearance 0.1
set corner_clearance 1.0
# At least every other track stays free between two pins.
set tracks_per_pin 2

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $pin_layer]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set all_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend all_ports [$bterm getName] }
}

proc port_bits {bus} {
    set bits {}
    foreach name $::all_ports {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $bus} { lappend bits [list $index $name] }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# PIN ORDER
# West to east: scan, step stream, carrier table, boundary metrics and
# extrinsic LLR. The clock goes to the middle of the edge. The scan pins sit
# at the west end, nearest the top's scan ports on its west edge, because the
# top's scan paths from the far tiles are the tight ones.
set ordered [list scan_en {*}[port_bits scan_in] {*}[port_bits scan_out]]
lappend ordered rst run stp_valid stp_first stp_pass1
lappend ordered {*}[port_bits stp_scale] {*}[port_bits stp_sample] {*}[port_bits stp_apriori]
lappend ordered {*}[port_bits bc_table]
lappend ordered bnd_in_valid {*}[port_bits bnd_in] {*}[port_bits bnd_out] bnd_out_valid
lappend ordered {*}[port_bits fbd_in] {*}[port_bits fbd_out] fbd_out_valid
lappend ordered llr_valid {*}[port_bits llr_data]

foreach name $all_ports {
    if {$name ni $ordered && $name ne "clk"} { error "pins.tcl: port $name has no place in the pin order" }
}

# FREE TRACKS
# M5 tracks along the edge, less those beside the supply straps and the corners.
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            lappend blocked [list [expr {double([$box xMin]) / $dbu - $strap_clearance}] \
                                  [expr {double([$box xMax]) / $dbu + $strap_clearance}]]
        }
    }
}
set grid [$block findTrackGrid $layer]
set tracks {}
foreach x_dbu [$grid getGridX] {
    set x [expr {double($x_dbu) / $dbu}]
    if {$x < $corner_clearance || $x > $die_width - $corner_clearance} continue
    set free 1
    foreach range $blocked {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} { set free 0; break }
    }
    if {$free} { lappend tracks $x }
}

# PLACEMENT
# The clock takes the free track nearest the middle, and the other pins are
# spread evenly over the free tracks on either side of it.
set middle [expr {$die_width / 2}]
set clock_index 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $middle) < abs([lindex $tracks $clock_index] - $middle)} { set clock_index $index }
}
set half [expr {[llength $ordered] / 2}]
set west [lrange $ordered 0 [expr {$half - 1}]]
set east [lrange $ordered $half end]
set west_tracks [lrange $tracks 0 [expr {$clock_index - 1}]]
set east_tracks [lrange $tracks [expr {$clock_index + 1}] end]
if {$tracks_per_pin * [llength $west] > [llength $west_tracks] || $tracks_per_pin * [llength $east] > [llength $east_tracks]} {
    error "pins.tcl: [llength $ordered] pins need $tracks_per_pin free $pin_layer tracks each, and [llength $tracks] are free"
}

set y [expr {$die_height - $pin_depth / 2}]
set pin_size [list $pin_width $pin_depth]

proc spread {names slots} {
    set step [expr {double([llength $slots]) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [lindex $slots [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $::y] -pin_size $::pin_size
        incr index
    }
}

place_pin -pin_name clk -layer $pin_layer -location [list [lindex $tracks $clock_index] $y] -pin_size $pin_size
spread $west $west_tracks
spread $east $east_tracks
puts "pins: [expr {[llength $ordered] + 1}] on [llength $tracks] free $pin_layer tracks of the north edge"
