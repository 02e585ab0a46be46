set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set block [ord::get_db_block]

# clock tree
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr

# capture flops
# The tree builder balances the controller's falling-edge flops against every register
# below the xclk multiplexer, the slices and turn banks, and so clocks them some 450 ps
# after the capture gate that they enable, which the half-cycle path from capture_enable
# cannot meet. They are hung on the capture gate's own clock net, next to the xclk port,
# and the buffers that served them alone are removed. Nothing else of the controller's
# xclk side leaves it, so its lower latency meets no other path.
set capture_flops {enable_stage* enable_seen* first_pulse* capture_enable*}
set gate [$block findInst u_scan_clock_controller.u_capture_gate.u_cell]
set gate_net [[$gate findITerm CLK] getNet]
set moved 0
foreach inst [$block getInsts] {
  foreach pattern $capture_flops {
    if {[string match u_scan_clock_controller.$pattern [$inst getName]]} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $gate_net
      incr moved
    }
  }
}
if {$moved != 6} {
  error "cts: $moved capture flops found in the controller, 6 expected"
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "cts: $moved capture flops hung on [$gate_net getName], $removed clock buffers left without load removed"

# A clock of a few registers can be left without a tree, so every clock port whose net
# drives no buffer gets one.
set added 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    if {[get_property $port direction] ne "input"} continue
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

# Hold is repaired afterwards in the functional and shift constraints. The flow's own
# constraints leave scan_en free and so time it into every SE pin against the phases,
# a path that no mode has.
flow_hook cts
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $block_dir/../common/reports.tcl
report_clock_skew -digits 1 >> $::env(STAGE_OUT).timing.txt
report_clock_skew -hold -digits 1 >> $::env(STAGE_OUT).timing.txt
save_stage
