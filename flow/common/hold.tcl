set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# Hold in one mode's own constraints, which time some ports against other clocks
# than the flow's constraints do.
estimate_parasitics -placement
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source $block_dir/../common/reports.tcl
save_stage
