source [file dirname [info script]]/setup.tcl

open_stage pdn
read_libraries
read_timing
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT REGIONS
# A release may fence registers into a region by name, so that each gated
# clock branch stays compact. Each entry is a name, a box in um and a list of
# regular expressions for instance names. A region is closed to every other
# cell.
foreach {region_name box patterns} $PLACE_REGIONS {
  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $region_name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp -- $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "place: region $region_name holds no instance"
  }
  puts "place: region $region_name holds $members instances"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
source [file dirname [info script]]/scan.tcl

# PORT BUFFERS AND REPAIR
# Every port that switches gets a buffer of its own, so that no port meets
# logic directly. scan_en is freed from its case value for this and for the
# repair, so that it gets its buffer and its thousands of loads a buffer
# tree. The functional value returns for the reports. A release may hold the
# nets between the ports and their buffers, since repair can otherwise split
# such a net and join the port to logic again.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
if {$KEEP_PORT_NETS} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
  }
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# The long paths between the west edge and the far tiles need repeaters
# sized for timing, not only for slew.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 50 > $reports/place_endpoints.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
