# port-buffer strips
# Every switching port gets a buffer. The buffers are laid in strips of rows along
# their pin edge, each at the place along the edge of its own pin, and fixed there
# before global placement, so the ring and tile wiring leaves the edges in pin order.

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::port_buffer_cell} {
      return $inst
    }
  }
  return ""
}

# rows of the strip along a bus edge, as {y x_low x_high orient} in dbu, nearest the
# edge first; a side edge takes every row, and the cost keeps its buffers at the edge
proc strip_rows {edge depth} {
  global block dbu
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set depth_dbu [expr {round($depth * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch $edge {
      bottom { set keep [expr {[$box yMin] < [$core yMin] + $depth_dbu}] }
      top    { set keep [expr {[$box yMax] > [$core yMax] - $depth_dbu}] }
      default { set keep 1 }
    }
    if {$keep} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  if {$edge eq "top"} {
    return [lsort -integer -decreasing -index 0 $rows]
  }
  return [lsort -integer -index 0 $rows]
}

# occupied spans of each row in dbu, by the row's y: taps, end caps and the
# buffers laid so far
proc occupy {y low high} {
  dict set ::occupied $y [lsort -integer -index 0 [concat [row_spans $y] [list [list $low $high]]]]
}

proc row_spans {y} {
  if {[dict exists $::occupied $y]} {
    return [dict get $::occupied $y]
  }
  return {}
}

# the free place of a row nearest to want, on the site grid, or -1
proc nearest_gap {want width x_low x_high spans site_width} {
  set best -1
  set gap_low $x_low
  foreach span [concat $spans [list [list $x_high $x_high]]] {
    lassign $span low high
    set first [expr {$x_low + int(ceil(($gap_low - $x_low) / double($site_width))) * $site_width}]
    set last [expr {$x_low + int(floor(($low - $width - $x_low) / double($site_width))) * $site_width}]
    if {$last >= $first} {
      set x [expr {$x_low + int(round(($want - $x_low) / double($site_width))) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      if {$best < 0 || abs($x - $want) < abs($best - $want)} {
        set best $x
      }
    }
    set gap_low [expr {max($gap_low, $high)}]
  }
  return $best
}

# Each buffer takes the free place nearest its pin, counting a row step as one row
# height of distance, so the buffers of neighbouring lanes fan across the strip.
proc lay_strip {edge ports depth} {
  global block dbu
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set rows [strip_rows $edge $depth]
  set laid 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} continue
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_cost 0
    foreach row $rows {
      lassign $row y x_low x_high orient
      switch $edge {
        left    { set want $x_low }
        right   { set want [expr {$x_high - $width}] }
        default { set want [expr {$pin_x - $width / 2}] }
      }
      set x [nearest_gap $want $width $x_low $x_high [row_spans $y] $site_width]
      if {$x < 0} continue
      set cost [expr {abs($x - $want) + abs($y + $height / 2 - $pin_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y $orient]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "strips: no room for the buffer of $port on the $edge edge"
    }
    lassign $best x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    occupy $y $x [expr {$x + $width}]
    incr laid
  }
  return $laid
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    occupy [$box yMin] [$box xMin] [$box xMax]
  }
}

set laid [lay_strip bottom $ring_in_ports $bus_depth]
puts "strips: $laid ring_in buffers in [llength [strip_rows bottom $bus_depth]] rows"
set laid [lay_strip top $ring_out_ports $bus_depth]
puts "strips: $laid ring_out buffers in [llength [strip_rows top $bus_depth]] rows"
set laid [lay_strip left $tile_ports 0]
puts "strips: $laid tile buffers"
set laid [lay_strip right $control_ports 0]
puts "strips: $laid control buffers"
