source [file dirname [info script]]/setup.tcl

open_stage place
read_libraries
read_timing
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, so they take the values of its
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MACRO POWER
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $tile_master {set power $TILE_POWER} \
    $port_sram {set power $PORT_SRAM_POWER} \
    $spine_sram {set power $SPINE_SRAM_POWER} \
    default {continue}
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# BUMPS
# Each rail is fed at bumps on a square pitch, those of VSS offset by half a
# pitch in x and y from those of VDD, and the whole array centred on the die.
# A bump is a pad over the M9 straps.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(($width - $BUMP_SIZE - $BUMP_PITCH / 2) / $BUMP_PITCH) + 1}]
set rows [expr {int(($height - $BUMP_SIZE - $BUMP_PITCH / 2) / $BUMP_PITCH) + 1}]
set supply 0.63

foreach {net shift} [list VDD 0.0 VSS [expr {$BUMP_PITCH / 2}]] {
  set x0 [expr {($width - ($columns - 0.5) * $BUMP_PITCH) / 2 + $shift}]
  set y0 [expr {($height - ($rows - 0.5) * $BUMP_PITCH) / 2 + $shift}]
  set file [open $reports/ir_$net.vsrc w]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$x0 + $i * $BUMP_PITCH}] [expr {$y0 + $j * $BUMP_PITCH}] \
        $BUMP_SIZE [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
  }
  close $file
}

# DROP
set worst 0.0
set report [open $reports/ir.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports/ir_$net.vsrc -voltage_file $reports/ir_$net.csv
  set file [open $reports/ir_$net.csv]
  gets $file
  set drop 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net eq "VDD" ? $supply - $volts : $volts)}]
  }
  close $file
  set percent [expr {100.0 * $drop / $supply}]
  set worst [expr {max($worst, $percent)}]
  puts $report [format "%s: %d bumps, worst static drop %.2f mV (%.2f%%)" \
    $net [expr {$columns * $rows}] [expr {1000 * $drop}] $percent]
}
close $report
if {$worst > $IR_DROP_LIMIT_PCT} {
  error [format "static drop %.2f%% is over the %.1f%% budget" $worst $IR_DROP_LIMIT_PCT]
}
