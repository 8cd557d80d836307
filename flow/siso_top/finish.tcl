set stage_corners slow
source [file dirname [info script]]/corners.tcl

# DESIGN
# A release with a timing ECO after routing finishes from that stage.
if {![info exists FINISH_FROM]} {
  set FINISH_FROM route
}
open_stage $FINISH_FROM
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# LAYOUT AND NETLIST
# The DEF goes out before extraction, which drops the router's patches.
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

# ABSTRACT
set raw_lef $results/abstract_raw.lef
set abstract_lef $results/$design.lef
write_abstract_lef $raw_lef
source [file dirname [info script]]/abstract.tcl

# Each pin layer is held to its spacing table: the spacing to narrow metal
# and that to metal wider than the least width.
set spacing [dict create]
foreach layer [dict keys $strips] {
  set tech_layer [$tech findLayer $layer]
  set least [$tech_layer getWidth]
  dict set spacing $layer [lmap value [list $least [$tech_layer getSpacing $least 0] [$tech_layer getSpacing [expr {$least + 2}] 0]] {
    expr {double($value) / $dbu}
  }]
}
source [file dirname [info script]]/check_abstract.tcl
check_abstract $abstract_lef $spacing

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$design.spef
