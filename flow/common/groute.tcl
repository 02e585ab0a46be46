set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set_global_routing_layer_adjustment $signal_layers 0.25
if {[info exists routing_adjustments]} {
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing

# Long routes that placement did not foresee are repaired on the routed estimate.
# The incremental session must be open before the repair, or the new and moved
# cells keep their old routes.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
if {[info exists ::env(TREE_BUILT)]} {
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

flow_hook groute
source $block_dir/../common/reports.tcl
report_wire_length -global_route -summary >> $::env(STAGE_OUT).area.txt
save_stage
write_guides $::env(STAGE_OUT).guide
