set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set port_buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -buffer_cell $port_buffer_cell

source $block_dir/turns.tcl

# scan clock controller
# The controller is laid by the clock ports at the top edge, so that its capture gate,
# its falling-edge flops and the xclk multiplexer stand at the root of the xclk tree,
# and the slices and turn banks hang below the multiplexer. Left to the placer, its
# cells spread up to 160 um down the centre channel after their loads.
set controller_depth 3.0
set port_box [[$block findBTerm xclk] getBBox]
set controller_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set controller_y [expr {[[$block getCoreArea] yMax] - int($controller_depth * $dbu)}]
set controller_cells 0
foreach inst [$block getInsts] {
  if {[string match u_scan_clock_controller.* [$inst getName]]} {
    lay_near $inst $controller_x $controller_y
    incr controller_cells
  }
}
puts "place: $controller_cells cells of the scan clock controller by the xclk port"

flow_hook place

global_placement -timing_driven -routability_driven -density $place_density

# The cells laid by hand may be sized now, and legalizing keeps them near.
foreach cell $laid_cells {
  $cell setPlacementStatus PLACED
}
source $block_dir/../common/spares.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# spares and the revision pairs stay where they were legalized
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

source $block_dir/../common/reports.tcl
save_stage
