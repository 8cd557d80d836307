set stage_corners slow
source [file dirname [info script]]/corners.tcl

# DESIGN
read_db $results/route.odb
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# LAYOUT AND NETLIST
# The DEF goes out before extraction, which drops the router's patches.
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

# ABSTRACT
# The default bloat factor is kept. With -bloat_occupied_layers each layer in
# use is blocked over the whole die, the pins on M5 included.
set raw_lef $results/abstract_raw.lef
write_abstract_lef $raw_lef

source [file dirname [info script]]/abstract.tcl

# The check holds the pin layer to its spacing table: 0.024 um to narrow
# metal and 0.072 um to metal wider than the least width.
set min_width [$pin_layer getWidth]
set spacing_rule [lmap value [list $min_width [$pin_layer getSpacing $min_width 0] [$pin_layer getSpacing [expr {$min_width + 2}] 0]] {
    expr {double($value) / $dbu}
}]
source [file dirname [info script]]/check_abstract.tcl
check_abstract $results/$design.lef $IO_PLACER_V $spacing_rule $supply_layer

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$design.spef
