source [file dirname [info script]]/corners.tcl

# DESIGN
open_stage place
read_timing
set_wire_rc -clock -layer M5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS OFF THE TREE
# The SRAMs are balanced with their own registers, not with the tree as a
# whole, so they are taken off now and hung on the register tree once it is
# built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $port_sram $spine_sram]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# TRUNK
# clk enters at the west edge in the middle of the spine. Three buffers on
# the pin's row carry it to the channel between the first two spine SRAMs,
# near the middle of the die, where the tree builder takes over. The trunk is
# kept out of its hands.
set clk_port [$block findBTerm clk]
set clk_y [um [[$clk_port getBBox] yCenter]]
set spine_boxes [lsort -real -index 0 [lmap inst $srams {
  if {[[$inst getMaster] getName] ne $spine_sram} continue
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box xMax]]
}]]
set centre_x [expr {([lindex $spine_boxes 0 1] + [lindex $spine_boxes 1 0]) / 2}]
# With the spine SRAMs in the south band, the trunk ends at the middle of
# the die instead.
if {$BOUNDARY_SRAM_REGION ne "spine"} {
  set centre_x [expr {[um [[$block getDieArea] xMax]] / 2}]
}
set root_x [expr {[um [[$block getCoreArea] xMin]] + 3.0}]
set feed_x [expr {($root_x + $centre_x) / 2}]
set trunk_buffer BUFx16f_ASAP7_75t_L

set clk_net [$clk_port getNet]
set sinks [$clk_net getITerms]
set net $clk_net
foreach name {clk_trunk_root clk_trunk_feed clk_trunk_centre} x [list $root_x $feed_x $centre_x] {
  set inst [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($clk_y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
set_dont_touch [get_cells {clk_trunk_root clk_trunk_feed clk_trunk_centre}]
set_dont_touch [get_nets {clk_trunk_root_clk clk_trunk_feed_clk}]
global_connect

# CLOCK TREE
# LVT buffers under the trunk. The tiles' clock pins carry the insertion
# delay of their Liberty views, and the tree is balanced with it, so the
# tile pins are clocked about 140 ps (SS) ahead of the top's registers.
# hclk gets its own small tree from its port.
set cluster_options {}
if {$CTS_CLUSTER_SIZE ne ""} { lappend cluster_options -sink_clustering_size $CTS_CLUSTER_SIZE }
if {$CTS_CLUSTER_DIAMETER ne ""} { lappend cluster_options -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER }
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -max_skew $CTS_MAX_SKEW -max_sink_slew $CTS_MAX_SINK_SLEW {*}$cluster_options
set clock_buffers [expr {[llength [$block getInsts]] - $cells_before}]
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# The registers on an SRAM's paths sit behind clock gates up to 100 um away,
# so the SRAM gets a branch of its own, driven by a buffer beside an ungated
# clock pin within that reach. A branch takes at least 30 ps at SS. The pins
# are tried latest first, and the first branch that lands within the
# tolerance of the registers' mean arrival is kept, else the closest. Delay
# buffers beside the macro make up a branch that is still early.
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Clock pins fed from the tree ahead of every clock gate: the gates' own
# and those of ungated registers, with their places.
proc ungated_sinks {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(ICG|DFF|SDF)} $master]} {
        lappend found [list $net [$inst getName]/[[$iterm getMTerm] getName] {*}[centre_of $inst]]
      }
    }
  }
  return $found
}

proc arrival_at {pin} {
  estimate_parasitics -placement
  get_property [get_pins $pin] arrival_max_rise
}

# Puts a buffer of the given master at x y between the SRAM's clock pin and
# what drives it now, and returns the buffer.
proc add_clock_buffer {sram master label x y} {
  insert_buffer -buffer_cell $master -load_pins [get_pins $sram/clk] -buffer_name $label -net_name $label \
    -location [list $x $y]
}

# Takes the buffer that drives the SRAM's clock pin out again.
proc remove_clock_buffer {sram} {
  set clock_pin [[$::block findInst $sram] findITerm clk]
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set before [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock_pin connect $before
}

set clock_sinks [ungated_sinks $clk_net]
set delay_buffer BUFx4f_ASAP7_75t_L
set reach 100.0
set tries 16
set tolerance 10.0
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_least 30.0
set report [open $reports/cts_srams.rpt w]
puts $report [format "%-44s %9s %9s %9s %9s %7s" sram registers mean_ps tap_ps sram_ps delays]
foreach inst $srams {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set talkers [lsort -unique [concat [registers_of [get_fanin -to $inputs -startpoints_only]] \
    [registers_of [get_fanout -from [get_pins $name/rd_out*] -endpoints_only]]]]
  if {![llength $talkers]} {
    error "SRAM $name has no registers on its paths"
  }
  set target [expr {[tcl::mathop::+ {*}[lmap register $talkers {
    get_property [get_pins [$register getName]/CLK] arrival_max_rise
  }]] / [llength $talkers]}]

  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] -> px py
  set px [um $px]
  set py [um $py]
  set candidates {}
  foreach candidate $clock_sinks {
    lassign $candidate net pin x y
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {abs($x - $px) + abs($y - $py) <= $reach && $arrival < $target - $branch_least} {
      lappend candidates [list $arrival $net $x $y]
    }
  }
  if {![llength $candidates]} {
    error "no ungated clock pin within $reach um of $name"
  }

  set label [string map {. _} $name]_clk
  set best ""
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 $tries] {
    lassign $candidate tap_arrival net x y
    $clock_pin connect $net
    add_clock_buffer $name $branch_buffer ${label}_branch $x $y
    set arrival [arrival_at $name/clk]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival {*}$candidate]
    }
    remove_clock_buffer $name
    $clock_pin disconnect
    if {abs($arrival - $target) <= $tolerance} {
      break
    }
  }
  lassign $best arrival tap_arrival net x y
  $clock_pin connect $net
  set_dont_touch [add_clock_buffer $name $branch_buffer ${label}_branch $x $y]
  set arrival [arrival_at $name/clk]

  set added 0
  while {$arrival < $target - $tolerance} {
    incr added
    set buffer [add_clock_buffer $name $delay_buffer ${label}_delay$added $px $py]
    set later [arrival_at $name/clk]
    if {$later - $target > $target - $arrival} {
      remove_clock_buffer $name
      incr added -1
      set arrival [arrival_at $name/clk]
      break
    }
    set_dont_touch $buffer
    set arrival $later
  }
  puts $report [format "%-44s %9d %9.1f %9.1f %9.1f %7d" $name [llength $talkers] $target $tap_arrival $arrival $added]
}
close $report
global_connect

# PORT BUDGETS ON THE TREE
# The port delays count from the mean arrival at the registers, which exists
# only now. scan_en is freed again, as in placement.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_built.rpt
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 -include_internal_latency > $reports/cts_skew.rpt
report_clock_latency -digits 1 -include_internal_latency > $reports/cts_latency.rpt
report_cts -out_file $reports/cts_tree.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_summary $reports/cts_summary.rpt {slow fast} [dict create clock_buffers $clock_buffers \
  clk_mean_slow_ps [format %.1f [mean_clock_arrival clk slow]] clk_mean_fast_ps [format %.1f [mean_clock_arrival clk fast]]]

save_stage cts
