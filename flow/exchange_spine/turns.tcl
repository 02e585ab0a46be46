# turn banks
# A turn's lanes form nested loops: the lane whose pin lies nearest the die's
# centre line turns lowest, next to the slices, and the outermost lane turns at
# the far edge of the region, so no lane crosses another. Each register is laid on
# its own lane's loop, in the row at the lane's rank across the turn's height and
# as near its upstream ring_out pin as the row allows, on the side towards the
# centre. Where that side is full up to the centre line, the register goes by the
# downstream pin on the same side of it, and only then outward of its own pin, which
# doubles the lane's wire in that row. The registers are fixed before global
# placement. Room is kept for the scan twin of each flop and the gates beside it.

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

# The flop stores the lane inverted, and an inverter after QN drives the lane on.
# Left to the placer, that inverter goes midway along the lane, which for every
# lane of a nested turn is the centre line, where all 1,848 wires already cross.
# It is laid beside its register instead and drives the whole run.
proc output_inverter {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getMaster] getName]]} {
    return ""
  }
  return [lindex $loads 0]
}

# the free x nearest a pin on the side towards the centre line, or none if the
# register would reach across that line
proc between_pin_and_centre {spans pin_x centre row_x} {
  global reserve
  set step [expr {$pin_x < $centre ? 1 : -1}]
  set x [free_toward $spans [expr {$pin_x - $reserve / 2}] $reserve $row_x $step]
  if {($step > 0 && $x + $reserve > $centre) || ($step < 0 && $x < $centre)} {
    return ""
  }
  return $x
}

# A valid bit's reset gate before D was pulled towards the bank's reset register at
# the centre line, which is where the valid lanes, the innermost of each turn, already
# cross. It is laid beside its register too.
proc input_gate {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock] && ![[$driver getMaster] isSequential]} {
      return $driver
    }
  }
  return ""
}

proc lay_bank {bank upstream} {
  global block reserve
  set edge [$upstream getBBox]
  set die [$block getDieArea]
  # The columns' centre line lies 63 nm west of the die's, since the east edge gap is
  # rounded up to the grid. A lane's downstream pin is the mirror of its upstream pin
  # about the columns' line.
  set west_edge [$die xMax]
  set east_edge [$die xMin]
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] isBlock]} {
      set west_edge [expr {min($west_edge, [[$slice getBBox] xMin])}]
      set east_edge [expr {max($east_edge, [[$slice getBBox] xMax])}]
    }
  }
  set centre [expr {($west_edge + $east_edge) / 2}]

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
  set downstream 0
  set outward 0
  for {set rank 0} {$rank < $count} {incr rank} {
    lassign [lindex $registers $rank] distance pin_x inst
    set y [lindex $levels [expr {$rank * [llength $levels] / $count}]]
    set x ""
    foreach near [list $pin_x [expr {2 * $centre - $pin_x}]] {
      set x [between_pin_and_centre [dict get $spans $y] $near $centre [$die xMin]]
      if {$x ne ""} {
        break
      }
    }
    if {$x eq ""} {
      set near $pin_x
      set outward_step [expr {$pin_x < $centre ? -1 : 1}]
      set x [free_toward [dict get $spans $y] [expr {$pin_x - $reserve / 2}] $reserve [$die xMin] $outward_step]
      incr outward
    } elseif {$near != $pin_x} {
      incr downstream
    }
    if {$x < [$die xMin] || $x + $reserve > [$die xMax]} {
      error "turns: no room for [$inst getName] in its row"
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set next [expr {$x + [[$inst getMaster] getWidth]}]
    foreach neighbour [list [output_inverter $inst] [input_gate $inst]] {
      if {$neighbour eq ""} continue
      $neighbour setOrient [dict get $orients $y]
      $neighbour setLocation $next $y
      $neighbour setPlacementStatus FIRM
      lappend ::laid_cells $neighbour
      incr next [[$neighbour getMaster] getWidth]
    }
    if {$next > $x + $reserve} {
      error "turns: [$inst getName] and its gates do not fit in $reserve"
    }
    dict lappend spans $y [list $x [expr {$x + $reserve}]]
    set widest [expr {max($widest, abs($x + $reserve / 2 - $near))}]
  }
  puts [format "turns: %s, %d registers over %d rows beside %s, %d by the downstream pin, %d outward, at most %.1f um from the pin" \
    $bank $count [llength $levels] [$upstream getName] $downstream $outward [expr {$widest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  return $count
}

# the cells already in the row at y, and the gaps between its pieces, as spans
proc row_spans {y} {
  global block
  set die [$block getDieArea]
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      lappend pieces [list [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  if {![llength $pieces]} {
    return ""
  }
  set spans {}
  set previous [expr {[$die xMin] - 1}]
  foreach piece [lsort -integer -index 0 $pieces] {
    lappend spans [list $previous [lindex $piece 0]]
    set previous [lindex $piece 1]
  }
  lappend spans [list $previous [expr {[$die xMax] + 1}]]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $y} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [list $spans [lindex $pieces 0 2]]
}

# An instance is laid at the free place nearest the centre of the placed cells that
# its output drives, in that row or the next ones.
proc lay_at_loads {inst output} {
  global block
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal] || ![$load isPlaced]} continue
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    return 0
  }
  lay_near $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return 1
}

# An instance is laid at the free place nearest x and y, in that row or the next ones.
proc lay_near {inst x y} {
  global block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_y [[[lindex [$block getRows] 0] getBBox] yMin]
  set y [expr {$row_y + int(round(($y - $row_y) / double($row_height))) * $row_height}]
  set width [[$inst getMaster] getWidth]
  set die [$block getDieArea]
  set best ""
  foreach shift {0 1 -1 2 -2 3 -3} {
    set found [row_spans [expr {$y + $shift * $row_height}]]
    if {$found eq ""} continue
    lassign $found spans orient
    foreach step {1 -1} {
      set spot [free_toward $spans [expr {$x - $width / 2}] $width [$die xMin] $step]
      set cost [expr {abs($spot - $x) + abs($shift) * $row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spot [expr {$y + $shift * $row_height}] $orient]
      }
    }
  }
  lassign $best cost spot spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot $spot_y
  $inst setPlacementStatus FIRM
  lappend ::laid_cells $inst
}

set laid_cells {}
set turn_registers [lay_bank u_turn_top [$block findInst u_slice_3]]
incr turn_registers [lay_bank u_turn_bottom [$block findInst u_slice_7]]
set ring_lanes [expr {[llength [get_pins u_slice_0/ring_out_*]]}]
if {$turn_registers != 2 * $ring_lanes} {
  error "turns: $turn_registers turn registers laid for [expr {2 * $ring_lanes}] lanes"
}
puts "turns: [llength $laid_cells] inverters and gates beside their registers"

# clock gates and group multiplexers
# Each clock gate is laid at the centre of the flops that it clocks, and each group
# multiplexer at the centre of the gates and flops that it drives. Left to the placer,
# both went up the centre channel after their enable and their clocks, the bottom
# bank's multiplexers up to 200 um from their flops.
set gates 0
set muxes 0
foreach bank {u_turn_top u_turn_bottom} {
  foreach inst [$block getInsts] {
    if {[string match "$bank.*" [$inst getName]] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      incr gates [lay_at_loads $inst GCLK]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "$bank.u_group_mux_*.u_and_or" [$inst getName]]} {
      incr muxes [lay_at_loads $inst Y]
    }
  }
}
puts "turns: $gates clock gates and $muxes group multiplexers laid with the flops they clock"
