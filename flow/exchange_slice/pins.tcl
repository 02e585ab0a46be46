# Pin places on every step-th track of a layer, as {position layer} pairs sorted
# along the edge. Places whose pin would touch a strap pair are left out.
proc pin_slots {layer step low high straps} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set clearance [expr {[track_pitch $layer] + 0.012}]
  set slots {}
  set count 0
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} continue
    if {[incr count] % $step != 1 && $step > 1} continue
    set free 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$position > $strap_low - $clearance && $position < $strap_high + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $position $layer]
    }
  }
  return $slots
}

# spans of strap pairs along an edge, from offset to high in steps of pitch
proc strap_spans {offset pitch width spacing low high} {
  set spans {}
  for {set start $offset} {$start < $high} {set start [expr {$start + $pitch}]} {
    if {$start + 2 * $width + $spacing > $low} {
      lappend spans [list $start [expr {$start + 2 * $width + $spacing}]]
    }
  }
  return $spans
}

# count places spread evenly over the edge
proc take_evenly {slots count} {
  if {[llength $slots] < $count} {
    error "pins: $count pins for [llength $slots] places"
  }
  set step [expr {double([llength $slots]) / $count}]
  set taken {}
  for {set index 0} {$index < $count} {incr index} {
    lappend taken [lindex $slots [expr {int($index * $step)}]]
  }
  return $taken
}

proc place_edge {ports slots edge} {
  global die_width die_height
  foreach port $ports slot $slots {
    lassign $slot position layer
    switch $edge {
      bottom { set location [list $position 0] }
      top    { set location [list $position $die_height] }
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

source $block_dir/ports.tcl

# ring edges
# A ring_out lane takes the x of the same lane on ring_in, where the next slice
# receives it.
set ring_low [expr {$notch_width + $pin_margin}]
set ring_high [expr {$die_width - $pin_margin}]
set m5_straps [strap_spans $m5_offset $m5_pitch $m5_width $m5_spacing $ring_low $ring_high]
set ring_slots [lsort -real -index 0 [concat \
  [pin_slots M3 2 $ring_low $ring_high {}] \
  [pin_slots M5 2 $ring_low $ring_high $m5_straps]]]
set ring_slots [take_evenly $ring_slots [llength $ring_in_ports]]
place_edge $ring_in_ports $ring_slots bottom
place_edge $ring_out_ports $ring_slots top
puts "pins: ring [llength $ring_in_ports] a bus edge, from x [lindex $ring_slots 0 0] to [lindex $ring_slots end 0]"

# tile edge, below the notch
set tile_low $pin_margin
set tile_high [expr {$die_height - $notch_height - $pin_margin}]
set tile_slots [lsort -real -index 0 [concat \
  [pin_slots M4 2 $tile_low $tile_high {}] \
  [pin_slots M6 2 $tile_low $tile_high {}]]]
set tile_slots [take_evenly $tile_slots [llength $tile_ports]]
place_edge $tile_ports $tile_slots left
puts "pins: tile [llength $tile_ports], from y [lindex $tile_slots 0 0] to [lindex $tile_slots end 0]"

# control edge
set control_low $pin_margin
set control_high [expr {$die_height - $pin_margin}]
set m6_straps [strap_spans $m6_offset $m6_pitch $m6_width $m6_spacing $control_low $control_high]
set control_slots [lsort -real -index 0 [concat \
  [pin_slots M4 2 $control_low $control_high {}] \
  [pin_slots M6 2 $control_low $control_high $m6_straps]]]
place_edge $control_ports [take_evenly $control_slots [llength $control_ports]] right
puts "pins: control [llength $control_ports]"

set placed 0
foreach port [get_ports *] {
  if {[[[ord::get_db_block] findBTerm [get_name $port]] getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [get_ports *]]} {
  error "pins: $placed of [llength [get_ports *]] ports placed"
}
