set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# Setup and hold in one mode's own constraints. The functional mode times the scan
# outputs against xclk, which the flow's constraints leave to the phases, and the
# shift mode times the apb and scan ports against the phases.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -skip_pin_swap -hold_margin $placed_hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

source $block_dir/../common/reports.tcl
save_stage
