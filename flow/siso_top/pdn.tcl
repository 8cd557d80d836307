source [file dirname [info script]]/setup.tcl

open_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh is fed from M9 bumps. M7 to M9 are as dense as the 2% drop budget
# needs with eight tiles drawing from the middle of the die, and M8 and M9
# carry no signals. The cut pitches on V6 and V8 are set because pdngen's
# default via arrays are too dense for the spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# Tiles bring their supply on M6, under the M7 straps of the core grid.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $MACRO_PLACE_HALO
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# SRAM rails run on M4 under the core grid's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $port_sram $spine_sram] -halo $MACRO_PLACE_HALO
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -failed_via_report $reports/pdn_failed_vias.txt

# SLIVERS
# Where a core strap on M6 ends in a tile's halo, pdngen can leave a stub
# under an M7 strap, with its via array, narrower than the 44 nm that the
# kit's rules ask of metal above M5 (M6.W.5). One such stub of 34 nm stood
# beside tile 4. Stubs and vias with metal that narrow are removed.
set block [ord::get_db_block]
set least_width [expr {round(0.044 * [$block getDbUnitsPerMicron])}]
set slivers 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set narrow 0
      foreach box [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 6
            && min([$box getDX], [$box getDY]) < $least_width} {
          set narrow 1
        }
      }
      if {$narrow} {
        odb::dbSBox_destroy $sbox
        incr slivers
      }
    }
  }
}
puts "pdn: $slivers supply shapes under $least_width nm removed"

# NESTED VIAS
# Where a tile's obstruction stops a core strap on M6 short of the M7 strap
# above it, pdngen can add narrow via arrays inside the array of the overlap,
# and their cuts stand closer than the kit's cut spacing.
if {$PDN_DROP_NESTED_VIAS} {
  set nested 0
  foreach net {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        lappend vias [list $sbox $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    set doomed {}
    foreach inner $vias {
      lassign $inner sbox layer x1 y1 x2 y2
      foreach outer $vias {
        lassign $outer other other_layer ox1 oy1 ox2 oy2
        if {$other ne $sbox && $other_layer eq $layer && ($ox2 - $ox1) * ($oy2 - $oy1) > ($x2 - $x1) * ($y2 - $y1)
            && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
          lappend doomed $sbox
          break
        }
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr nested
    }
  }
  puts "pdn: $nested nested supply via arrays removed"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

# SPARE CELLS
if {[info exists SPARE_CELLS]} {
  source [file dirname [info script]]/../spare_cells.tcl
}

save_stage pdn
