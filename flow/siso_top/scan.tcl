# NET TRACING
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

proc is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst"} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock of the register that drives a D pin through buffers, if any.
proc launch_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind source
    if {$kind ne "inst"} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [clock_root [$source findITerm CLK]]
    }
    if {![is_buffer $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Removes a net that drives nothing, and the buffers and tie cells that
# only drove it.
proc drop_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|HB|TIE)} $master]} {
        return
      }
      if {![string match TIE* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# REGISTERS
# Chains 40 to 46 take the clk registers and chain 47 the hclk registers, in
# the order of a snake through bands of rows. Chains 0 to 39 run through the
# tiles and stay as the netlist has them.
set own_chains {clk {40 41 42 43 44 45 46} hclk {47}}
set band 5.4
set flops [dict create]
set fed_across {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $own_chains $clock]} {
    error "scan register [$inst getName] has no clock of its own chains ($clock)"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($band * $dbu))}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
  set launch [launch_clock [$inst findITerm D]]
  if {$launch ne "" && $launch ne $clock} {
    lappend fed_across $inst
  }
}

# CHAINS
set scan_en [[$block findBTerm scan_en] getNet]
set report [open $reports/scan_chains.rpt w]
puts $report "registers fed straight from the other clock: [llength $fed_across]"
dict for {clock chains} $own_chains {
  if {![dict exists $flops $clock]} {
    error "no scan registers on $clock"
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {lindex $entry 2}]
  set count [llength $ordered]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set members [lrange $ordered $index [expr {$index + $per_chain - 1}]]
    incr index $per_chain
    # The chain is turned round in its snake to end at the register nearest
    # its scan_out pin, which keeps the functional path to the port short. A
    # chain must not end on the first stage of a synchronizer, so no register
    # fed from the other clock goes last.
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set nearest -1
    set best 0
    for {set i 0} {$i < [llength $members]} {incr i} {
      set inst [lindex $members $i]
      if {[lsearch -exact $fed_across $inst] >= 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter])}]
      if {$nearest < 0 || $distance < $best} {
        set nearest $i
        set best $distance
      }
    }
    if {$nearest < 0} {
      error "chain $chain holds only registers fed from the other clock"
    }
    set members [concat [lrange $members [expr {$nearest + 1}] end] [lrange $members 0 $nearest]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_en
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $output connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    drop_dead_net $old
    puts $report [format "chain %2d %-5s %5d registers" $chain $clock [llength $members]]
  }
}
close $report
