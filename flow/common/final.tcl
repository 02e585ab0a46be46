set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# Every row is filled after routing and the taps stay. Only plain fillers are used,
# since decap cells laid beside finished wires can break their spacing.
filler_placement $filler_cells
global_connect
source $block_dir/../common/revision.tcl
check_placement -verbose -report_file_name $::env(STAGE_OUT).placement.txt
flow_hook final

# Extraction drops the router's patches, so the layout is written first.
save_stage

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
source $block_dir/../common/reports.tcl
report_clock_skew -digits 1 >> $::env(STAGE_OUT).timing.txt
