set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set port_buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -buffer_cell $port_buffer_cell

source $block_dir/turns.tcl

flow_hook place

global_placement -timing_driven -routability_driven -density $place_density

# The gates beside the turn registers may be sized now, and legalizing keeps them there.
foreach neighbour $turn_neighbours {
  $neighbour setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source $block_dir/../common/reports.tcl
save_stage
