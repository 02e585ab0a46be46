set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

source $block_dir/outline.tcl

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices
foreach place $slice_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

proc pin_layer {iterm} {
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [[$shape getTechLayer] getName]
}

# ring hops line up
# Each ring_out lane must sit exactly over the ring_in lane of the next slice that
# it drives, on the same layer.
set hops 0
set misaligned 0
foreach place $slice_places {
  set inst [$block findInst [lindex $place 0]]
  foreach iterm [$inst getITerms] {
    if {![string match ring_out_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {$sink_inst eq $inst || [[$sink_inst getMaster] getName] ne "exchange_slice"} continue
      set from [$iterm getBBox]
      set to [$sink getBBox]
      incr hops
      if {[$from xMin] != [$to xMin] || [$from xMax] != [$to xMax]
          || [pin_layer $iterm] ne [pin_layer $sink]} {
        incr misaligned
      }
    }
  }
}
puts "floorplan: $hops ring hops between stacked slices, $misaligned not lined up"
if {$hops != 6 * $ring_lanes || $misaligned > 0} {
  error "floorplan: stacked slices do not line up"
}

# notches
# The column's clock and sync repeater block sits in each slice's notch, the top-west
# corner of the slice's own frame, so no cell or wire of the top below M7 enters it.
foreach place $slice_places {
  lassign $place name x y orient
  if {$orient eq "R0"} {
    set box [list $x [expr {$y + $slice_height - $notch_height}] [expr {$x + $notch_width}] [expr {$y + $slice_height}]]
  } else {
    set box [list [expr {$x + $slice_width - $notch_width}] $y [expr {$x + $slice_width}] [expr {$y + $notch_height}]]
  }
  create_blockage -region $box
  foreach layer {M1 M2 M3 M4 M5 M6} {
    create_obstruction -region $box -layer $layer
  }
}

# rows
# Rows stop at the slices. The stacked channels keep none, since the vertical halo
# is more than half their height.
set row_halo_x 0.216
set row_halo_y [expr {$stacked_channel / 2 + $row_height}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

source $block_dir/pins.tcl
source $block_dir/pdn.tcl

flow_hook floorplan
save_stage
