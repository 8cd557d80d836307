# Nothing on a pin's layer may come within that layer's spacing of the pin,
# from the pin to the die edge that it touches. spacing is a dict of layer
# and {least width, spacing, spacing to wider metal} in um.
proc check_abstract {path spacing} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set width 0
  set height 0
  set pins {}
  set blockages [dict create]
  set section ""
  set name ""
  set use SIGNAL
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} continue
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs; continue }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set section pin; set use SIGNAL; continue }
    if {[regexp {^\s*USE\s+(\w+)} $line -> use]} continue
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {![regexp {RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} continue
    if {$section eq "pin" && $use eq "SIGNAL"} {
      lappend pins [list $name $layer $x1 $y1 $x2 $y2]
    } elseif {$section eq "obs" && [dict exists $spacing $layer]} {
      dict lappend blockages $layer [list $x1 $y1 $x2 $y2]
    }
  }
  if {$width == 0 || ![llength $pins]} {
    error "$path: no macro size or no signal pin"
  }

  set covered {}
  foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2
    if {![dict exists $spacing $layer]} {
      error "$path: no spacing given for $layer of pin $name"
    }
    lassign [dict get $spacing $layer] least narrow wide
    # From the pin to its edge, widened across by the spacing of each blockage.
    if {$x1 < 1e-6 || $x2 > $width - 1e-6} {
      set across y
      set reach [list [expr {$x1 < 1e-6 ? 0 : $x1}] $y1 [expr {$x1 < 1e-6 ? $x2 : $width}] $y2]
    } elseif {$y1 < 1e-6 || $y2 > $height - 1e-6} {
      set across x
      set reach [list $x1 [expr {$y1 < 1e-6 ? 0 : $y1}] $x2 [expr {$y1 < 1e-6 ? $y2 : $height}]]
    } else {
      lappend covered "$name off the edges"
      continue
    }
    foreach box [expr {[dict exists $blockages $layer] ? [dict get $blockages $layer] : {}}] {
      lassign $box a1 b1 a2 b2
      set gap [expr {min($a2 - $a1, $b2 - $b1) > $least + 1e-6 ? $wide : $narrow}]
      lassign $reach r1 s1 r2 s2
      if {$across eq "y"} {
        set s1 [expr {$s1 - $gap}]
        set s2 [expr {$s2 + $gap}]
      } else {
        set r1 [expr {$r1 - $gap}]
        set r2 [expr {$r2 + $gap}]
      }
      if {$a1 < $r2 - 1e-6 && $a2 > $r1 + 1e-6 && $b1 < $s2 - 1e-6 && $b2 > $s1 + 1e-6} {
        lappend covered "$name under $layer ($box)"
        break
      }
    }
  }
  if {[llength $covered]} {
    error "$path: [llength $covered] of [llength $pins] pins blocked, such as [join [lrange $covered 0 2] {; }]"
  }
  puts "$path: [llength $pins] pins open to the die edge"
}

# STANDALONE
# tclsh check_abstract.tcl LEF "LAYER {WIDTH SPACING WIDE_SPACING} ..."
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_abstract.tcl LEF \"LAYER {WIDTH SPACING WIDE_SPACING} ...\""
    exit 2
  }
  if {[catch {check_abstract {*}$argv} message]} {
    puts stderr $message
    exit 1
  }
}
