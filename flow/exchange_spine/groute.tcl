set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set_global_routing_layer_adjustment $signal_layers 0.25
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing

# Setup and hold in this stage's mode are repaired on the routed estimate, with the
# delay cells free for hold. The incremental session must be open before the repair,
# or the new and moved cells keep their old routes.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# Hold in a second mode takes its constraints in place of the stage's own, in the same
# session, so that both modes are judged on the one global route that detailed routing
# will follow.
if {[info exists ::env(HOLD_SDC)]} {
  set_mode [file rootname [file tail $::env(HOLD_SDC)]]
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
}
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

flow_hook groute
source $block_dir/../common/reports.tcl
report_wire_length -global_route -summary >> $::env(STAGE_OUT).area.txt
save_stage
write_guides $::env(STAGE_OUT).guide
