# outline of the slice, from the netlist's cell area and the pin counts of its edges

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

proc track_pitch {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [expr {[$layer getPitch] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# edge loads
set ring_pins [llength [get_ports {ring_in_data[*] ring_in_valid[*]}]]
set tile_pins [llength [get_ports {tile_*}]]

# power straps: narrow M5 pairs, wider M6 pairs
# The rails reach an M5 pair at most every 4.608 um. At 10.368 um the drop along
# the rails and through the via stacks was three times the slice's share, and at
# 5.184 um the clock gates and clock buffers at the foot of the bit columns still
# missed it.
set m5_width 0.12
set m5_spacing 0.072
set m5_target_pitch 4.608
set m5_offset 3.3
set m6_width 0.288
set m6_spacing 0.096
set m6_target_pitch 5.6
set tile_band 2.7

# Pins sit on every second track, so each um of a bus edge holds 1/(2 p3) + 1/(2 p5)
# pins and each um of the tile edge 1/(2 p4) + 1/(2 p6). An M5 strap pair and a
# track of clearance on each side close its share of the M5 places.
set row_height 0.27
set core_margin 0.54
set pin_margin 0.5
set m5_closed [expr {(2 * $m5_width + $m5_spacing + 2 * [track_pitch M5] + 0.024) / $m5_target_pitch}]
set ring_per_um [expr {1.0 / (2 * [track_pitch M3]) + (1.0 - $m5_closed) / (2 * [track_pitch M5])}]
set tile_per_um [expr {1.0 / (2 * [track_pitch M4]) + 1.0 / (2 * [track_pitch M6])}]
set ring_need [expr {$ring_pins / $ring_per_um + 2 * $pin_margin}]
set tile_need [expr {$tile_pins / $tile_per_um + 2 * $pin_margin}]

set utilization 0.50
set notch_share 0.10
set aspect 2.0

# The notch takes the same share of slack from both pin edges: with k the ratio of
# room to need on each, (W - k R)(H - k T) equals the notch area. Where k falls
# below 1 at 50% utilization, the box grows at the same aspect until both edges
# fit, since the ring's 1,848 vertical wires need the whole bus edge to cross.
proc notch_fit {box_area} {
  global aspect notch_share ring_need tile_need
  set height [expr {sqrt($box_area / $aspect)}]
  set width [expr {$aspect * $height}]
  set qa [expr {$ring_need * $tile_need}]
  set qb [expr {-($width * $tile_need + $height * $ring_need)}]
  set qc [expr {$width * $height * (1.0 - $notch_share)}]
  set root [expr {$qb * $qb - 4 * $qa * $qc}]
  if {$root < 0} {
    return 0.0
  }
  return [expr {(-$qb - sqrt($root)) / (2 * $qa)}]
}

set box_area [expr {$cell_area / $utilization / (1.0 - $notch_share)}]
set slack_ratio [notch_fit $box_area]
while {$slack_ratio < 1.0} {
  set box_area [expr {$box_area * 1.01}]
  set slack_ratio [notch_fit $box_area]
}
set core_height [expr {sqrt($box_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]
set utilization [expr {$cell_area / ($box_area * (1.0 - $notch_share))}]

# snap to rows and sites, die in steps of 0.576 um (lcm of the M3 to M7 pitches)
set grid 0.576
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $grid) * $grid}]
set row_count [expr {int(ceil($core_height / $row_height))}]
set die_height [expr {$row_count * $row_height + 2 * $core_margin}]
set notch_width [expr {ceil(($core_width - $slack_ratio * $ring_need) / $grid) * $grid}]
set notch_height [expr {ceil(($core_height - $slack_ratio * $tile_need) / $row_height) * $row_height}]

# M5 pairs: the first just east of the tile band, the last over the east port
# buffers, the rest evenly between at no more than the target pitch
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_last [expr {$die_width - $core_margin - 1.0 - $m5_pair / 2}]
set m5_pairs [expr {int(ceil(($m5_last - $m5_offset) / $m5_target_pitch)) + 1}]
set m5_pitch [expr {round(($m5_last - $m5_offset) / ($m5_pairs - 1) * 1000) / 1000.0}]

# M6 pairs: one over the middle of each bus-edge buffer strip, the rest evenly between
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_first [expr {$core_margin + $bus_depth / 2 - $m6_pair / 2}]
set m6_last [expr {$die_height - $core_margin - $bus_depth / 2 - $m6_pair / 2}]
set m6_pairs [expr {int(ceil(($m6_last - $m6_first) / $m6_target_pitch)) + 1}]
set m6_pitch [expr {round(($m6_last - $m6_first) / ($m6_pairs - 1) * 1000) / 1000.0}]
set m6_offset [expr {round($m6_first * 1000) / 1000.0}]

puts [format "outline: cells %.1f um2, die %.3f x %.3f um, notch %.3f x %.3f um, room over need %.3f" \
  $cell_area $die_width $die_height $notch_width $notch_height $slack_ratio]
puts [format "outline: starting utilization %.1f%% over the notched core" [expr {100 * $utilization}]]
puts [format "outline: ring edge needs %.2f um beside the notch and has %.2f, tile edge needs %.2f um below it and has %.2f" \
  $ring_need [expr {$die_width - $notch_width}] $tile_need [expr {$die_height - $notch_height}]]
puts [format "outline: %d M5 pairs from x %.3f um at a pitch of %.3f um" $m5_pairs $m5_offset $m5_pitch]
puts [format "outline: %d M6 pairs from y %.3f um at a pitch of %.3f um" $m6_pairs $m6_offset $m6_pitch]
