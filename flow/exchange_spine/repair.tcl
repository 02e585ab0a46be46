set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# The chains are stitched after placement's repair, and a bottom-bank chain ends at a
# scan_out port 300 um up the die. Its last QN also drives a turn lane, so the new
# scan nets are buffered before routing, or that lane misses setup.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source $block_dir/../common/reports.tcl
save_stage
