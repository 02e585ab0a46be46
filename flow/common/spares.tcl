# Spare cells and the revision fields' tie pairs, laid after global placement and
# before legalization. Every spare's inputs are tied low by a tie cell of its
# cluster and its output is left open. The spare flip-flops join no chain, but their
# clock pins share the clock net of the register nearest the cluster, so that they
# sit at a leaf of an existing tree and every register of the level stays clocked.

set spare_mix {
  flop   SDFHx1_ASAP7_75t_R  2
  nand2  NAND2x1_ASAP7_75t_R 2
  nor2   NOR2x1_ASAP7_75t_R  2
  inv    INVx1_ASAP7_75t_R   2
  aoi21  AOI21x1_ASAP7_75t_R 1
  oai21  OAI21x1_ASAP7_75t_R 1
  ao22   AO22x1_ASAP7_75t_R  1
  xor2   XOR2x1_ASAP7_75t_R  1
  buf2   BUFx2_ASAP7_75t_R   1
  buf6   BUFx6f_ASAP7_75t_R  1
  tiehi  TIEHIx1_ASAP7_75t_R 1
  tielo  TIELOx1_ASAP7_75t_R 1
}
set spare_holder_master TIELOx1_ASAP7_75t_R

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# clock nets of the flip-flops, by place, before the tree is built
set register_clocks {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match *DF* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} continue
  lassign [$inst getLocation] register_x register_y
  lappend register_clocks [list $register_x $register_y [$clock getNet]]
}

proc nearest_clock {x y} {
  set best {}
  set best_distance {}
  foreach register $::register_clocks {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set spare_flops 0

# The cells of one cluster are laid in two rows about its anchor, left to right, and
# legalization then moves them only as far as the logic around them needs.
proc lay_cluster {index x y} {
  global spare_mix spare_holder_master db block dbu row_height spare_flops
  set name [format spare_%02d $index]
  set clock_net [nearest_clock [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set cells {}
  foreach {kind master_name count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells ${name}_${kind}_$i $master_name
    }
  }
  set tie_net [odb::dbNet_create $block ${name}_tie]
  set holder [odb::dbInst_create $block [$db findMaster $spare_holder_master] ${name}_hold]
  [$holder findITerm L] connect $tie_net
  lappend placed $holder

  set width 0
  foreach {cell master_name} $cells {
    set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
  }
  set row_width [expr {$width / 2 + [[$db findMaster $spare_holder_master] getWidth]}]
  set left [expr {round($x * $dbu) - $row_width / 2}]
  set cursor $left
  set level [expr {round($y * $dbu)}]
  foreach {cell master_name} $cells {
    set master [$db findMaster $master_name]
    if {$cursor + [$master getWidth] > $left + $row_width} {
      set cursor $left
      set level [expr {$level + $row_height}]
    }
    set inst [odb::dbInst_create $block $master $cell]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        incr spare_flops
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $cursor $level
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    lappend placed $inst
  }
  $holder setLocation $cursor $level
  $holder setPlacementStatus PLACED
  set_dont_touch [get_nets ${name}_tie]
  return [llength $placed]
}

set spare_cells 0
set index 0
foreach anchor $spare_clusters {
  lassign $anchor x y
  incr spare_cells [lay_cluster $index $x $y]
  incr index
}
# the flops stay free, since the tree builder stops at a kept sink
set_dont_touch [get_cells -filter "ref_name !~ SDF*" spare_*]
puts "spares: $index clusters, $spare_cells cells, $spare_flops flip-flops on their neighbours' clocks"

# revision tie pairs
# The tie cell that drives a bit and the one of the other value are laid side by
# side in one row, fixed, on a free place near the bit's reader, with a filler site
# east of them so that no neighbour's pin needs M2 beside the other tie's pin. The
# M2 track between their output pins is kept free until the final stage
# (flow/common/revision.tcl) draws the bit's wire across both pins, so that a metal
# change moves only the via.
proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend found $row
    }
  }
  if {![info exists found]} {
    return {}
  }
  return $found
}

proc place_is_free {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  foreach inst $::fixed_in_rows([$box yMin]) {
    lassign $inst low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

array set fixed_in_rows {}
foreach row [$block getRows] {
  set fixed_in_rows([[$row getBBox] yMin]) {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach key [array names fixed_in_rows] {
    if {$key >= [$box yMin] && $key < [$box yMax]} {
      lappend fixed_in_rows($key) [list [$box xMin] [$box xMax]]
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set revision_pairs {}
foreach inst [$block getInsts] {
  if {![string match *u_revision.g_bit*.u_high [$inst getName]]} continue
  set prefix [string range [$inst getName] 0 end-7]
  set high $inst
  set low [$block findInst ${prefix}.u_low]
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    set used $high
    set other $low
    set net $high_net
  } else {
    set used $low
    set other $high
    set net $low_net
  }
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    error "spares: revision bit $prefix has no reader"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $used} {
      lassign [[$iterm getInst] getLocation] target_x target_y
      break
    }
  }

  set spacer [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_R] revision_spacer_[llength $revision_pairs]]
  set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth] + [[$spacer getMaster] getWidth]}]
  set done 0
  for {set step 0} {$step < 400 && !$done} {incr step} {
    foreach dy [list [expr {$step * $row_height}] [expr {-$step * $row_height}]] {
      foreach row [row_at [expr {$target_y + $dy}]] {
        set row_low [[$row getBBox] xMin]
        set base [expr {$row_low + (($target_x - $row_low) / $site_width) * $site_width}]
        for {set s 0} {$s < 200 && !$done} {incr s} {
          foreach x [list [expr {$base + $s * $site_width}] [expr {$base - $s * $site_width}]] {
            if {!$done && [place_is_free $row $x $width]} {
              set y [[$row getBBox] yMin]
              set orient [$row getOrient]
              set cursor $x
              foreach cell [list $used $other $spacer] {
                $cell setOrient $orient
                $cell setLocation $cursor $y
                $cell setPlacementStatus FIRM
                set cursor [expr {$cursor + [[$cell getMaster] getWidth]}]
              }
              lappend fixed_in_rows($y) [list $x [expr {$x + $width}]]
              set done 1
            }
          }
        }
      }
    }
  }
  if {!$done} {
    error "spares: no free place for the revision pair $prefix"
  }
  lappend revision_pairs [list $used $other $net]
}

# Pin bars of a tie cell: the tallest M1 shape of its output pin, in the layout.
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

# A via on M1 needs 11 nm of the bar above and below its centre, and its M2 cover
# reaches 14 nm to each side and 9 nm up and down.
set m2 [[ord::get_db_tech] findLayer M2]
set via_reach_y [expr {round(0.011 * $dbu)}]
set cover_x [expr {round(0.014 * $dbu)}]
set cover_y [expr {round(0.009 * $dbu)}]
set m2_spacing [expr {round(0.018 * $dbu)}]
foreach pair $revision_pairs {
  lassign $pair used other net
  lassign [output_bar $used] used_x0 used_y0 used_x1 used_y1
  lassign [output_bar $other] other_x0 other_y0 other_x1 other_y1
  set common_low [expr {max($used_y0, $other_y0) + $via_reach_y}]
  set common_high [expr {min($used_y1, $other_y1) - $via_reach_y}]
  set cell_box [$used getBBox]
  set cell_low [$cell_box yMin]
  set cell_high [$cell_box yMax]

  # between the pins and over the other pin
  set gap_low [expr {$used_x1 + $cover_x - ($used_x1 - $used_x0) / 2 + $m2_spacing}]
  set gap_high [expr {[[$other getBBox] xMax] + round(0.036 * $dbu)}]
  odb::dbObstruction_create $block $m2 $gap_low $cell_low $gap_high $cell_high

  # over the used pin where the other pin has no room for a via
  set pin_low [expr {$used_x0 - $cover_x}]
  set pin_high [expr {$used_x1 + $cover_x}]
  if {$used_y1 - $via_reach_y > $common_high} {
    odb::dbObstruction_create $block $m2 $pin_low [expr {$common_high + $cover_y}] $pin_high $cell_high
  }
  if {$used_y0 + $via_reach_y < $common_low} {
    odb::dbObstruction_create $block $m2 $pin_low $cell_low $pin_high [expr {$common_low - $cover_y}]
  }
}
puts "spares: [llength $revision_pairs] revision tie pairs fixed"
