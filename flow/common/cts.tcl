set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# clock tree
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# A clock of a few registers can be left without a tree, so every clock port whose net
# drives no buffer gets one.
set added 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [get_nets -of_objects $port]
    set buffered 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set buffered 1
      }
    }
    if {$buffered} continue
    insert_buffer -buffer_cell $clock_leaf_buffer -net [get_name $net] \
      -buffer_name clock_port_$added -net_name clock_port_net_$added
    incr added
  }
}
puts "cts: $added clock ports given a buffer"

# Port budgets count from the mean clock arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

flow_hook cts
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $block_dir/../common/reports.tcl
report_clock_skew -digits 1 >> $::env(STAGE_OUT).timing.txt
report_clock_skew -hold -digits 1 >> $::env(STAGE_OUT).timing.txt
save_stage
