set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# port buffers in their strips
set port_buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -buffer_cell $port_buffer_cell
source $block_dir/ports.tcl
source $block_dir/strips.tcl

# density limits beside the notch
# Crossbar cells that spread into the tile-side area under the notch, or into the
# columns just east of its corner, pull their wires round that corner, where
# global routing overflowed and the tile-side registers ended far from their bit
# columns. Both areas are held to a low density while cells are spread. The
# limits are removed again before legalization, since the placement check counts
# fixed cells under a partial blockage as faults.
set notch [lindex [$block getBlockages] 0]
set notch_east [expr {[[$notch getBBox] xMax] / double($dbu)}]
set notch_bottom [expr {[[$notch getBBox] yMin] / double($dbu)}]
set core [$block getCoreArea]
set core_low_x [expr {[$core xMin] / double($dbu)}]
set core_low_y [expr {[$core yMin] / double($dbu)}]
set core_high_y [expr {[$core yMax] / double($dbu)}]
set tile_side [create_blockage -max_density $tile_side_density \
  -region [list $core_low_x $core_low_y $notch_east $notch_bottom]]
set corner_side [create_blockage -max_density $corner_density \
  -region [list $notch_east $core_low_y [expr {$notch_east + $corner_width}] [expr {$core_high_y - $bus_depth}]]]

flow_hook place

global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $tile_side
odb::dbBlockage_destroy $corner_side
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
