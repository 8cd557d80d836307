# Cells, flops, area and worst setup slack of each tile unit on a placed tile,
# with wires estimated from placement and ideal clocks, as the placement stage
# times them. The flat netlist keeps a unit's name on its registers and clock
# gates alone, so a unit's cells and area are those, and the logic between
# registers counts under other.

# DESIGN
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(UNIT_DEF)
read_sdc $::env(UNIT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNITS
set units {u_forward_bmu u_forward_acs u_step_buffer u_alpha_buffer u_backward_bmu u_backward_acs u_extrinsic u_llr_reverse
    u_control spare_}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach unit [concat $units other] {
    dict set count $unit cells 0
    dict set count $unit flops 0
    dict set count $unit area 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$inst getName]
    set owner other
    foreach unit $units {
        if {[string first $unit $name] == 0} {
            set owner $unit
            break
        }
    }
    dict set count $owner cells [expr {[dict get $count $owner cells] + 1}]
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        dict set count $owner flops [expr {[dict get $count $owner flops] + 1}]
    }
    dict set count $owner area [expr {[dict get $count $owner area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SLACK
# The worst setup slack of the paths that end at a register of the unit.
set file [open $::env(UNIT_TABLE) w]
puts $file [format "%-16s %7s %7s %9s %10s" unit cells flops area_um2 slack_ps]
foreach unit [concat $units other] {
    set slack ""
    if {$unit ne "other"} {
        set ends [get_pins -quiet -of_objects [get_cells -quiet "$unit*"] -filter "direction == input"]
        set ends [lsearch -all -inline -regexp [lmap pin $ends { get_full_name $pin }] {/(D|SI|SE|ENA)$}]
        if {[llength $ends]} {
            set paths [find_timing_paths -to [get_pins $ends] -path_delay max -group_path_count 1]
            if {[llength $paths]} {
                set slack [format %.1f [get_property [lindex $paths 0] slack]]
            }
        }
    }
    puts $file [format "%-16s %7d %7d %9.1f %10s" $unit [dict get $count $unit cells] [dict get $count $unit flops] \
        [dict get $count $unit area] $slack]
}
set cells 0
set area 0.0
foreach unit [concat $units other] {
    incr cells [dict get $count $unit cells]
    set area [expr {$area + [dict get $count $unit area]}]
}
puts $file [format "%-16s %7d %7s %9.1f %10.1f" tile $cells "" $area [worst_slack -max]]
close $file
