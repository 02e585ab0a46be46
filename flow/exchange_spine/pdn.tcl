add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# bumps
# VDD and VSS alternate on a 50 um grid centred on the die, each a 16 um pad.
set bump_pitch 50.0
set bump_pad 16.0

proc bump_positions {length pitch pad} {
  set centre [expr {$length / 2}]
  set reach [expr {int(floor(($centre - $pad / 2) / $pitch))}]
  set positions {}
  for {set k [expr {-$reach}]} {$k <= $reach} {incr k} {
    lappend positions [expr {$centre + $k * $pitch}]
  }
  return $positions
}

set bump_columns [bump_positions $die_width $bump_pitch $bump_pad]
set bump_rows [bump_positions $die_height $bump_pitch $bump_pad]

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 pairs cross the slices' M6 straps and every row of the top. One pair stands on
# the centre line between the columns, so that both turns' mouths see the same straps
# beside the innermost ring pins, and no pair stands right over those of slice 7.
set m7_width 0.544
set m7_spacing 0.576
set m7_pitch 10.368
set centre_line [expr {($west_x + $east_x + $slice_width) / 2}]
set m7_offset [expr {fmod($centre_line - ($m7_width + $m7_spacing) / 2 - $core_margin, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * $dbu) / double($dbu)}]
add_pdn_stripe -grid spine -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry power alone, so each is a dense mesh of alternating VDD and VSS
# straps at the widest width and narrowest wide-metal spacing that the kit allows
# below its 2 um width limit. Every pad then covers several crossings of its own net.
set upper_width 1.6
set upper_spacing 1.0
set upper_pitch [expr {2 * ($upper_width + $upper_spacing)}]
add_pdn_stripe -grid spine -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 1.0
add_pdn_stripe -grid spine -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 1.0

# Cut pitches keep the kit's spacing between the cuts of wide vias above M6.
add_pdn_connect -grid spine -layers {M1 M2}
# The stacks from the rails up to M7 keep their pads on the M3 to M6 tracks. Off the
# grid each pad closed two M4 or M6 tracks where it stood, and every turn wire must
# pass the strap pairs near the centre line.
add_pdn_connect -grid spine -layers {M2 M7} -ongrid {M3 M4 M5 M6} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# slices, joined from M7 over their M6 straps
# The sign-off's solver feeds each slice at a point of each M6 supply strap, so the
# strap's thin metal between that point and the nearest M7 crossing carried most of
# the drop. The top routes almost nothing on M7 over the slices, so three more pairs
# stand there between each two pairs of the core grid, one pair every 2.592 um.
set slice_pairs 4
set slice_m7_pitch [expr {$m7_pitch / $slice_pairs}]
foreach column {west east} {
  set left [expr {$column eq "west" ? $west_x : $east_x}]
  set instances {}
  foreach place $slice_places {
    if {abs([lindex $place 1] - $left) < 1e-6} {
      lappend instances [lindex $place 0]
    }
  }
  define_pdn_grid -macro -name slices_$column -instances $instances -voltage_domains CORE \
    -grid_over_boundary -starts_with POWER
  set core_pair [expr {$core_margin + $m7_offset - $m7_width / 2}]
  for {set k 1} {$k < $slice_pairs} {incr k} {
    set offset [expr {fmod($core_pair + $k * $slice_m7_pitch - $left + 10 * $m7_pitch, $m7_pitch) + $m7_width / 2}]
    set offset [expr {round($offset * $dbu) / double($dbu)}]
    add_pdn_stripe -grid slices_$column -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $offset
  }
  add_pdn_connect -grid slices_$column -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slices_$column -layers {M7 M8}
}

pdngen

# Each bump feeds every crossing of its own net's M8 and M9 straps that lies under
# its pad. Sign-off reads the bumps as these source points.
proc net_straps {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
      } else {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $::dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc under_pad {centres position reach} {
  set found {}
  foreach centre $centres {
    if {abs($centre - $position) <= $reach} {
      lappend found $centre
    }
  }
  return $found
}

set reach [expr {($bump_pad - $upper_width) / 2}]
foreach net {VDD VSS} {
  set columns($net) [net_straps $net M9]
  set rows($net) [net_straps $net M8]
}
set sources(VDD) {}
set sources(VSS) {}
set points 0
for {set column 0} {$column < [llength $bump_columns]} {incr column} {
  set x [lindex $bump_columns $column]
  for {set row 0} {$row < [llength $bump_rows]} {incr row} {
    set y [lindex $bump_rows $row]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set crossings {}
    foreach strap_x [under_pad $columns($net) $x $reach] {
      foreach strap_y [under_pad $rows($net) $y $reach] {
        lappend crossings [list M9 $strap_x $strap_y]
      }
    }
    if {[llength $crossings] == 0} {
      error "pdn: no $net crossing of M8 and M9 under the bump at $x $y"
    }
    lappend sources($net) {*}$crossings
    incr points [llength $crossings]
  }
}

set handle [open $::env(STAGE_OUT).bumps.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point $sources($net) {
    lassign $point layer x y
    lappend entries [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  puts $handle "sources.$net = \[[join $entries {, }]\]"
}
close $handle
puts "pdn: [expr {[llength $bump_columns] * [llength $bump_rows]}] bumps at $bump_pitch um, $points source points on their crossings"
