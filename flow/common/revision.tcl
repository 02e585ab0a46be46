# Revision bits: the M2 track between each tie pair's output pins was kept free while
# routing. The bit's wire is now drawn from its via on the driving tie's pin across
# the other tie's pin, so that moving that one via sets the other value. The report
# lists each bit's via and the place where the other via would stand.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m2 [$tech findLayer M2]

proc output_bar {inst} {
  set best {}
  set best_height 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $rect
        if {[$rect dy] > $best_height} {
          set best_height [$rect dy]
          set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $best
}

# centres of the net's vias from M1
proc m1_vias {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op == 7} {
      if {[[[$decoder getTechVia] getBottomLayer] getName] eq "M1"} {
        lappend found [$decoder getPoint]
      }
    } elseif {$op == 6} {
      if {[[[$decoder getVia] getBottomLayer] getName] eq "M1"} {
        lappend found [$decoder getPoint]
      }
    }
  }
  return $found
}

proc inside {point bar} {
  lassign $point x y
  lassign $bar x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set via_reach_y [expr {round(0.011 * $dbu)}]

# The wire ends where a via's M2 cover would end, 14 nm past the other pin's centre,
# so that moving the via changes no M2 shape.
set wire_reach [expr {round(0.005 * $dbu)}]
set report [open $::env(STAGE_OUT).revision.txt w]
puts $report [format "%-40s %-6s %-22s %-22s %s" bit value via other_via cells]
set bits 0
foreach inst [lsort -dictionary [lmap i [$block getInsts] {$i getName}]] {
  if {![string match *u_revision.g_bit*.u_high $inst]} continue
  set prefix [string range $inst 0 end-7]
  set high [$block findInst ${prefix}.u_high]
  set low [$block findInst ${prefix}.u_low]
  set high_net [[$high findITerm H] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    lassign [list $high $low $high_net 1] used other net value
  } else {
    lassign [list $low $high [[$low findITerm L] getNet] 0] used other net value
  }
  set used_bar [output_bar $used]
  set other_bar [output_bar $other]

  # free the kept track
  set pair_box [list [[$used getBBox] xMin] [[$used getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} continue
    if {[$box xMax] > [lindex $pair_box 0] && [$box xMin] < [lindex $pair_box 2]
        && [$box yMax] > [lindex $pair_box 1] && [$box yMin] < [lindex $pair_box 3]} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  set on_used {}
  set on_other {}
  foreach point [m1_vias $net] {
    if {[inside $point $used_bar]} {
      lappend on_used $point
    }
    if {[inside $point $other_bar]} {
      lappend on_other $point
    }
  }
  if {[llength $on_used] != 1 || [llength $on_other] != 0} {
    error "revision: $prefix has [llength $on_used] vias on its driving tie and [llength $on_other] on the other"
  }
  lassign [lindex $on_used 0] via_x via_y
  set common_low [expr {max([lindex $used_bar 1], [lindex $other_bar 1]) + $via_reach_y}]
  set common_high [expr {min([lindex $used_bar 3], [lindex $other_bar 3]) - $via_reach_y}]
  if {$via_y < $common_low || $via_y > $common_high} {
    error "revision: the via of $prefix at $via_y lies outside the reach of the other pin ($common_low to $common_high)"
  }
  set other_x [expr {([lindex $other_bar 0] + [lindex $other_bar 2]) / 2}]

  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $m2 ROUTED
  $encoder addPoint $via_x $via_y
  $encoder addPoint [expr {$other_x + $wire_reach}] $via_y
  $encoder end

  puts $report [format "%-40s %-6s %-22s %-22s %s" $prefix $value "($via_x $via_y)" "($other_x $via_y)" \
    "[$used getName] [$other getName]"]
  incr bits
}
close $report
if {$bits == 0} {
  error "revision: no revision bit found"
}
puts "revision: $bits bits, each with its wire across both tie pins"
