set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_path $::env(FLAT_REPORT)
set skew_limit 100.0
set tiles 8
set failures {}

proc note {args} {
  set file [open $::report_path a]
  puts $file [join $args]
  close $file
}

proc section {title} {
  note "\n[string toupper $title]\n"
}

# LIBRARIES
# The tiles come in as netlists, so only the cells and the SRAMs need views.
set libraries [dict get {slow LIB_FILES fast FAST_LIB_FILES} $corner]
define_corners $corner
foreach lib [concat $::env($libraries) $::env(SRAM_LIB_FILES)] {
  read_liberty -corner $corner $lib
}

# NETLISTS AND PARASITICS
# The kit has one set of extraction rules, so the same SPEF stands for the
# maximum RC at SS and the minimum RC at FF.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design siso_top
read_spef -corner $corner $::env(TOP_SPEF)
for {set tile 0} {$tile < $tiles} {incr tile} {
  read_spef -corner $corner -path u_tile$tile $::env(TILE_SPEF)
}

# CONSTRAINTS
# The mode's SDC from FLAT_SDC_DIR, the committed one or a grade's. A period in
# FLAT_CLK_PERIOD (ps) replaces that of clk in a copy beside the report.
set sdc_path [file join $::env(FLAT_SDC_DIR) siso_top_$mode.sdc]
set file [open $sdc_path]
set sdc_text [read $file]
close $file
if {![regexp {create_clock -name clk -period (\d+)} $sdc_text -> period]} {
  error "flat timing: no period of clk in $sdc_path"
}
if {[info exists ::env(FLAT_CLK_PERIOD)] && $::env(FLAT_CLK_PERIOD) ne ""} {
  set period $::env(FLAT_CLK_PERIOD)
  regsub {(create_clock -name clk -period )\d+} $sdc_text "\\1$period" sdc_text
  set sdc_path [file rootname $report_path]_clk.sdc
  set file [open $sdc_path w]
  puts -nonewline $file $sdc_text
  close $file
}
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

set file [open $report_path w]
puts $file "siso_top and tiles, flat: mode $mode, corner $corner, clk period $period ps, SDC $sdc_path"
close $file

# WHOLE DESIGN
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
section "worst paths"
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_path
if {$setup < 0} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.1f ps" $hold]
}

# NAMED PATHS
# Each stage must be timed in one cycle of clk and meet setup and hold. Under
# a multicycle path it would be required a period later, and under a false
# path it would not be found.
set named {}

proc register_pins {pattern pin} {
  set pins [get_pins -quiet $pattern/$pin]
  if {![llength $pins]} {
    error "flat timing: no register matches $pattern"
  }
  return $pins
}

proc check_path {label args} {
  global period failures named report_path
  foreach delay {max min} {
    set ends [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      lappend failures "$label: no $delay path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set required [get_property $end required]
    lappend named [list $label $delay $slack]
    if {$slack < 0} {
      lappend failures [format "%s: %s slack %.1f ps" $label $delay $slack]
    }
    if {$delay eq "max" && $required > 1.5 * $period} {
      lappend failures [format "%s: required at %.1f ps, past one period" $label $required]
    }
    note "$label, [expr {$delay eq "max" ? "setup" : "hold"}]:"
    report_checks {*}$args -path_delay $delay -digits 1 -fields {fanout cap slew} >> $report_path
  }
}

if {$mode eq "func"} {
  section "stall path"
  check_path "ext_ready to port register" \
    -from [get_ports ext_ready] -to [register_pins {u_stall_chain.ext_ready_q$_*} D]
  check_path "port register to sequencer stage" \
    -from [register_pins {u_stall_chain.ext_ready_q$_*} CLK] -to [register_pins {u_stall_chain.run_sequencer_q$_*} D]
  check_path "sequencer stage to spine stage" \
    -from [register_pins {u_stall_chain.run_sequencer_q$_*} CLK] -to [register_pins {u_stall_chain.run_pair_q*} D]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    check_path "spine stage to tile $tile run register" \
      -from [register_pins {u_stall_chain.run_pair_q*} CLK] -to [register_pins "u_tile$tile/run_q\$_*" D]
  }

  # The edge-3 copies of run hold the top's registers, SRAM reads and clock
  # gates at edge 4, so their whole fan-out belongs to the stall path.
  # Synthesis merges run_spine_en into its equal, run_pair_en[1].
  section "run enable fan-out"
  check_path "south band run enable to its loads" -from [register_pins {u_stall_chain.run_south_en$_*} CLK]
  for {set pair 0} {$pair < 4} {incr pair} {
    check_path "pair $pair run enable to its loads" -from [register_pins "u_stall_chain.run_pair_en\\\[$pair\\\]*" CLK]
  }
  for {set tile 0} {$tile < $tiles} {incr tile} {
    check_path "tile $tile run register to its loads" -from [register_pins "u_tile$tile/run_q\$_*" CLK]
  }

  # Tile t takes its table from the step stream registers of pair t mod 4.
  section "broadcast path"
  for {set tile 0} {$tile < $tiles} {incr tile} {
    set pair [expr {$tile % 4}]
    check_path "bc_table into tile $tile" \
      -from [register_pins "u_step_stream.g_pair\\\[$pair\\\].table_q*" CLK] -to [register_pins "u_tile$tile/pass_table*" D]
  }
}

# CLOCK SKEW
# Every rising-edge register of clk, the tiles' own included, at its clock
# arrival midway between early and late. SRAMs are left out.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
if {![llength $arrivals]} {
  error "flat timing: no register of clk"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

section "clock skew of clk"
note [format "earliest %7.1f ps at %s" $earliest $earliest_pin]
note [format "latest   %7.1f ps at %s" $latest $latest_pin]
note [format "skew     %7.1f ps over %d registers, limit %.1f ps\n" $skew [llength $arrivals] $skew_limit]
set groups [dict create]
foreach entry $arrivals {
  lassign $entry time pin
  dict lappend groups [expr {[regexp {^(u_tile\d+)/} $pin -> tile] ? $tile : "top"}] $time
}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  note [format "%-8s %6d registers  %7.1f to %7.1f ps, mean %7.1f ps" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
if {$skew > $skew_limit} {
  lappend failures [format "clock skew %.1f ps over %.1f ps" $skew $skew_limit]
}

# SUMMARY
set lines [list [format "%-5s %-4s setup %7.1f ps  tns %8.1f ps  hold %7.1f ps  skew %6.1f ps" \
  $mode $corner $setup $tns $hold $skew]]
foreach entry $named {
  lassign $entry label delay slack
  lappend lines [format "%-5s %-4s   %-5s %7.1f ps  %s" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $label]
}
foreach failure $failures {
  lappend lines "$mode $corner FAIL: $failure"
}
section "summary"
note [join $lines \n]
set file [open $::env(FLAT_SUMMARY) w]
puts $file [join $lines \n]
close $file
if {[llength $failures]} {
  error "flat timing $mode $corner failed: [join $failures {; }]"
}
puts "flat timing $mode $corner passed"
