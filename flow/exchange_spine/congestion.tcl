# overflow of the global route by region of the top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set column_low [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 1}]]
set column_high [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]
set west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 0}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 2}]]
set centre_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[lindex $box 2] < ($west_edge + $east_edge) / 2 ? [lindex $box 2] : $west_edge}}]]
set centre_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[lindex $box 0] > ($west_edge + $east_edge) / 2 ? [lindex $box 0] : $east_edge}}]]

proc region_of {x y} {
  global column_low column_high west_edge east_edge centre_low centre_high slice_boxes
  if {$y >= $column_high} { return "top turn" }
  if {$y < $column_low} { return "bottom turn" }
  if {$x < $west_edge || $x >= $east_edge} { return "tile strips" }
  if {$x >= $centre_low && $x < $centre_high} { return "centre channel" }
  foreach box $slice_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return "over the slices" }
  }
  return "stacked channels"
}

set regions {"top turn" "bottom turn" "centre channel" "stacked channels" "tile strips" "over the slices"}
foreach region $regions {
  set cells($region) 0
  set excess($region) 0
}
set handle [open $::env(CONGESTION_REPORT)]
set capacity 0
set usage 0
while {[gets $handle line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    set region [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    incr cells($region)
    incr excess($region) [expr {$usage - $capacity}]
  }
}
close $handle

set handle [open $::env(STAGE_OUT).congestion_regions.txt w]
puts $handle [format "%-18s %10s %10s" region gcells tracks]
foreach region $regions {
  puts $handle [format "%-18s %10d %10d" $region $cells($region) $excess($region)]
}
close $handle
