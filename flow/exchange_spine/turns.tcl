# turn banks
# A turn's lanes form nested loops: the lane whose pin lies nearest the die's
# centre line turns lowest, next to the slices, and the outermost lane turns at
# the far edge of the region, so no lane crosses another. Each register is laid on
# its own lane's loop, in the row at the lane's rank across the turn's height and
# as near its upstream ring_out pin as the row allows, on the side towards the
# centre. The registers are fixed before global placement. Room is kept for the
# scan twin of each flop and for its inverter.

set turn_fill 0.6
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reserve_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set reserve [expr {int(ceil([$reserve_master getWidth] / $turn_fill / $site_width)) * $site_width}]

# the slice pin behind a register's D input, through at most two cells
proc slice_source {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {$depth == 0} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set found [slice_source $input [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the free x nearest x in the direction step (1 east, -1 west), on the site grid
proc free_toward {spans x width row_x step} {
  global site_width
  set x [expr {$row_x + int(round(($x - $row_x) / double($site_width))) * $site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        if {$step > 0} {
          set x [expr {$row_x + int(ceil(($high - $row_x) / double($site_width))) * $site_width}]
        } else {
          set x [expr {$row_x + int(floor(($low - $width - $row_x) / double($site_width))) * $site_width}]
        }
        set moved 1
      }
    }
  }
  return $x
}

proc lay_bank {bank upstream} {
  global block reserve
  set edge [$upstream getBBox]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]

  # registers by the distance of their pin from the centre line, innermost first
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match "$bank.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL"} continue
    set source [slice_source $d_pin 2]
    if {$source eq "" || [$source getInst] ne $upstream} continue
    set pin [$source getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend registers [list [expr {abs($pin_x - $centre)}] $pin_x $inst]
  }
  set registers [lsort -integer -index 0 $registers]

  # row levels of the turn region, nearest the slice's ring_out edge first, with
  # the gaps between row pieces counted as taken
  set above [expr {[$upstream getOrient] eq "R0"}]
  set pieces [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {($above && [$box yMin] >= [$edge yMax]) || (!$above && [$box yMax] <= [$edge yMin])} {
      dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  # Rows that the halo cuts back over the slices hold no turn register.
  set levels {}
  foreach y [lsort -integer [expr {$above ? "-increasing" : "-decreasing"}] [dict keys $pieces]] {
    foreach piece [dict get $pieces $y] {
      if {[lindex $piece 0] <= [$edge xMin] && [lindex $piece 1] >= [$edge xMax]} {
        lappend levels $y
        break
      }
    }
  }
  set spans [dict create]
  set orients [dict create]
  foreach y $levels {
    set taken [list [list [expr {[$die xMin] - 1}] [$die xMin]]]
    set previous [$die xMin]
    foreach piece [lsort -integer -index 0 [dict get $pieces $y]] {
      lassign $piece x_low x_high orient
      lappend taken [list $previous $x_low]
      set previous $x_high
      dict set orients $y $orient
    }
    lappend taken [list $previous [expr {[$die xMax] + 1}]]
    dict set spans $y $taken
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $spans [$box yMin]]} {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set count [llength $registers]
  set widest 0
  for {set rank 0} {$rank < $count} {incr rank} {
    lassign [lindex $registers $rank] distance pin_x inst
    set y [lindex $levels [expr {$rank * [llength $levels] / $count}]]
    set step [expr {$pin_x < $centre ? 1 : -1}]
    set x [free_toward [dict get $spans $y] [expr {$pin_x - $reserve / 2}] $reserve [$die xMin] $step]
    if {$x < [$die xMin] || $x + $reserve > [$die xMax]} {
      error "turns: no room for [$inst getName] in its row"
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend spans $y [list $x [expr {$x + $reserve}]]
    set widest [expr {max($widest, abs($x + $reserve / 2 - $pin_x))}]
  }
  puts [format "turns: %s, %d registers over %d rows beside %s, at most %.1f um along the wire from the pin" \
    $bank $count [llength $levels] [$upstream getName] [expr {$widest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  return $count
}

set turn_registers [lay_bank u_turn_top [$block findInst u_slice_3]]
incr turn_registers [lay_bank u_turn_bottom [$block findInst u_slice_7]]
set ring_lanes [expr {[llength [get_pins u_slice_0/ring_out_*]]}]
if {$turn_registers != 2 * $ring_lanes} {
  error "turns: $turn_registers turn registers laid for [expr {2 * $ring_lanes}] lanes"
}
