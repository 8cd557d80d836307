source flow/siso_top/corners.tcl

# DESIGN
set stage $::env(BOUNDARY_STAGE)
open_stage [expr {$stage eq "final" ? "route" : $stage}]
read_timing
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef $results/siso_top.spef
} else {
  estimate_parasitics -placement
}

# BOUNDARY PATHS
# Worst setup at SS and worst hold at FF of the read data out of each
# boundary SRAM and of the write data, address and controls into it.
set table [open $::env(BOUNDARY_TABLE) w]
puts $table [format "%-28s %-6s %10s %10s %8s" macro side setup_ss hold_ff wire_um]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spine_sram} continue
  $inst getName
}]] {
  set macro [get_cells $name]
  set read_pins [get_pins -of_objects $macro -filter "direction == output"]
  set write_pins [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  foreach side {read write} pins [list $read_pins $write_pins] {
    if {$side eq "read"} {
      set setup [lindex [find_timing_paths -through $pins -path_delay max -scene slow] 0]
      set hold [lindex [find_timing_paths -through $pins -path_delay min -scene fast] 0]
    } else {
      set setup [lindex [find_timing_paths -to $pins -path_delay max -scene slow] 0]
      set hold [lindex [find_timing_paths -to $pins -path_delay min -scene fast] 0]
    }
    set length 0.0
    if {$setup ne ""} {
      set start [get_property [get_property $setup startpoint] full_name]
      set end [get_property [get_property $setup endpoint] full_name]
      set points {}
      foreach pin [list $start $end] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL"} {
          lassign [$iterm getAvgXY] found x y
          if {$found} { lappend points [list $x $y] }
        }
      }
      if {[llength $points] == 2} {
        lassign $points a b
        set length [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
      }
    }
    puts $table [format "%-28s %-6s %10.1f %10.1f %8.1f" [regsub {\.u_macro$} $name {}] $side \
      [expr {$setup eq "" ? "nan" : [get_property $setup slack]}] \
      [expr {$hold eq "" ? "nan" : [get_property $hold slack]}] $length]
  }
  report_checks -through $read_pins -path_delay max -scene slow -fields {cap slew fanout} -digits 1 >> $::env(BOUNDARY_TABLE).paths
  report_checks -to $write_pins -path_delay max -scene slow -fields {cap slew fanout} -digits 1 >> $::env(BOUNDARY_TABLE).paths
  report_checks -to $write_pins -path_delay min -scene fast -digits 1 >> $::env(BOUNDARY_TABLE).paths
}
close $table
