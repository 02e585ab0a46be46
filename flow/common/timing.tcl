set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# the stage's own estimate: routed where the stage has global routes
if {[info exists ::env(TIMING_ROUTED)] && $::env(TIMING_ROUTED)} {
  read_guides $::env(TIMING_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source $block_dir/../common/reports.tcl
