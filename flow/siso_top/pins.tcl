source [file dirname [info script]]/setup.tcl

open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bits {name first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Pins go at even steps along an edge, each onto the nearest free track of
# its layer. Where several layers are given, they alternate.
proc spread {pins layers edge from to} {
  set step [expr {($to - $from) / double([llength $pins] - 1)}]
  set i 0
  foreach pin $pins {
    set at [expr {$from + $i * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer -location [list $at 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list 0 $at] -force_to_die_boundary
    }
    incr i
  }
}

# SOUTH EDGE
# Subblock-major and LSB first, with the handshake and tag pins between
# subblocks 3 and 4.
set handshake {smp_valid smp_ready apr_valid apr_ready apr_slot ext_valid ext_ready ext_slot ext_pass[0] ext_pass[1]}
set south {}
for {set t 0} {$t < 8} {incr t} {
  if {$t == 4} {
    lappend south {*}$handshake
  }
  lappend south {*}[bits smp_data [expr {8 * $t}] 8]
  lappend south {*}[bits apr_data [expr {6 * $t}] 6]
  lappend south {*}[bits ext_data [expr {6 * $t}] 6]
}

# WEST EDGE
# The fabric side comes first from the north, then the clocks and resets,
# then scan.
set west [concat ahb_hsel [bits ahb_haddr 0 12] [bits ahb_htrans 0 2] ahb_hwrite [bits ahb_hsize 0 3] \
  [bits ahb_hwdata 0 32] ahb_hready ahb_hreadyout [bits ahb_hrdata 0 32] ahb_hresp \
  hclk hresetn clk rst_n scan_en [bits scan_in 0 40] [bits scan_out 0 40]]

# PORT CHECK
set listed [concat $south $west]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing [lmap pin $listed {expr {$pin in $ports ? [continue] : $pin}}]
set unlisted [lmap pin $ports {expr {$pin in $listed ? [continue] : $pin}}]
if {[llength $missing] || [llength $unlisted]} {
  error "pin lists and ports differ: not in the design {$missing}, not placed {$unlisted}"
}

# PLACEMENT
set die [$block getDieArea]
set south_margin 5.0
spread $south M5 south $south_margin [expr {[$die xMax] / double($dbu) - $south_margin}]

# The west pins face the spine between the tile rows, on two layers to halve
# their density.
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set west_margin 2.0
spread [lreverse $west] {M4 M6} west [expr {$spine_bottom / double($dbu) + $west_margin}] \
  [expr {$spine_top / double($dbu) - $west_margin}]

set report [open $reports/pins.rpt w]
foreach pin $listed {
  set box [[$block findBTerm $pin] getBBox]
  puts $report [format "%-16s %9.3f %9.3f" $pin [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}]]
}
close $report

save_stage pins
