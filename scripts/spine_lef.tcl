foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $::env(SPINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# notches
# The floorplan keeps the top's cells and wires below M7 out of every slice's notch,
# where the column's clock and sync repeater block stands, so the abstract leaves those
# layers open there.
set notches {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M1"} continue
  lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notches [lsort -unique $notches]
if {[llength $notches] != 8} {
  error "spine_lef: [llength $notches] notches found on M1, 8 expected"
}

# die less the notches, as rectangles in slabs of y
proc open_rectangles {die_x die_y holes} {
  set edges [list 0 $die_y]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 < $top && $y2 > $bottom} {
        lappend cuts [list $x1 $x2]
      }
    }
    set x 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 > $x} {
        lappend rectangles [list $x $bottom $x1 $top]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $die_x} {
      lappend rectangles [list $x $bottom $die_x $top]
    }
  }
  return $rectangles
}
set open [open_rectangles [$die xMax] [$die yMax] $notches]

# supply pins
# The chip's bumps land on the M8 and M9 mesh, so the supply pins are the M9 straps.
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  if {![llength $straps($net)]} {
    error "spine_lef: no M9 strap of $net"
  }
}

# Signal pins come as the layout tool writes them. Its supply pins, their vias and its
# obstructions are replaced.
set handle [open $::env(LEF_IN)]
set text [read $handle]
close $handle
set signal_pins {}
set pin ""
foreach line [split $text \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  }
  if {$pin ni {"" VDD VSS}} {
    append signal_pins $line \n
  }
  if {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  }
}
if {![regexp -line {^  SIZE .*;$} $text size]} {
  error "spine_lef: no SIZE in $::env(LEF_IN)"
}

set out [open $::env(LEF_OUT) w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO exchange_spine\n  FOREIGN exchange_spine 0 0 ;\n  CLASS BLOCK ;\n$size"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
  foreach rectangle $straps($net) {
    puts $out "        RECT [join [lmap value $rectangle {microns $value}]] ;"
  }
  puts $out "    END\n  END $net"
}
puts -nonewline $out $signal_pins
puts $out "  OBS"
foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6} {
  puts $out "    LAYER $layer ;"
  foreach rectangle $open {
    puts $out "      RECT [join [lmap value $rectangle {microns $value}]] ;"
  }
}
foreach layer {M7 M8} {
  puts $out "    LAYER $layer ;\n      RECT 0 0 [microns [$die xMax]] [microns [$die yMax]] ;"
}
puts $out "  END\nEND exchange_spine\nEND LIBRARY"
close $out
puts "spine_lef: [llength [regexp -all -inline -line {^  PIN } $signal_pins]] signal pins,\
  [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on M9, [llength $notches] notches open below M7"
