set design_top exchange_spine

# slice timing views
# Each corner takes the slice's own view of that corner, so that hold at FF sees the
# slice's fast clock to output.
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $::env(SLICE_[string toupper $corner]_LIB)
  }
} else {
  read_liberty $::env(SLICE_SS_LIB)
}

# routing: M1 to M7, clocks on M4 and up; M8 and M9 carry power alone
set signal_layers M2-M7
set clock_layers M4-M7

# Global routing keeps a fifth of M4 and less of M6 back for the detailed router, not
# a quarter. These carry the turns' straight lanes, and M6 reaches no cell pin, so the
# lanes need little of the reserve. The last edges over their capacity, one track each,
# lay where a slice's inner corner cuts a gcell in half and beside the M7 pairs' via
# stacks. The turn height still counts a quarter.
set routing_adjustments {M4 0.20 M6 0.15}

# The slow-corner sizes of repair keep to cells that scan and routing can use.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

set place_density 0.55

# scan
# The internal scan enable comes out of the controller's logic on a net that synthesis
# names freely, so it is found by the select pin of the top's own clock multiplexer.
set scan_enable_net u_control_mux.u_and_or/B2

# spare clusters
# The turn banks lie in a diagonal band across each turn region, from the die edge
# at the outer corner to the mouth of the centre channel. Six clusters stand along
# each band about 22 um apart, and one more by the controller at the top edge and
# at the same place at the bottom, point-symmetric about the die's centre like the
# banks. None is in a channel or a notch.
set spare_clusters {
  {28.0 357.0}  {48.0 349.0}  {68.0 339.0}  {88.0 327.0}  {104.0 315.0} {118.9 304.0} {118.9 357.0}
  {209.9 8.2}   {189.9 16.2}  {169.9 26.2}  {149.9 38.2}  {133.9 50.2}  {118.9 61.2}  {118.9 8.2}
}

# scan chains
set scan_plain_flops {u_reset_sync_* u_scan_clock_controller.*}
set scan_domain_clocks {xclk pclk}
set scan_phase_clocks {
  u_scan_clock_controller.u_phase_gate_0.u_cell
  u_scan_clock_controller.u_phase_gate_1.u_cell
  u_scan_clock_controller.u_phase_gate_2.u_cell
  u_scan_clock_controller.u_phase_gate_3.u_cell
}

# Each turn bank takes half of the free chain ports, and the top's two xclk control
# registers join the top bank, which lies under them. The top's pclk registers have no
# chain of their own and end the pclk chain of the west column.
set scan_partitions {{u_turn_top.* exchange_*} {u_turn_bottom.*}}
set scan_chain_tails {51 {apb_reset_n* u_apb_fanout.*}}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_leaf_buffer BUFx4_ASAP7_75t_R
set clock_max_skew 20
set clock_max_slew 60
# Where hardened blocks with clock tree delays in their models cover much of the core,
# the tree builder gives every level above the registers double width and spacing. Its
# leaf nets of the bottom bank then overflowed M7 along slice 7's edge, at the foot of
# the centre channel, so only the upper half of the tree takes the rule.
set clock_ndr half

# hold, repaired at SS and FF in one session
# On routed wires the repair also pads every end that meets hold within its allowance
# for coupling, which no mode of sign-off times. At the global route that took some
# 1,800 cells in each mode, mostly on the tile inputs, so the margin there is just
# under zero, which leaves that padding out. The placement's estimate keeps 5 ps.
set placed_hold_margin 5
set hold_margin -0.01
# Hold repair may also take the kit's delay cells, which give two to three times the
# delay of a BUFx2 in the same area. In BUFx2 cells alone, the tile inputs' hold paths,
# padded for the spread of a tree of some 560 ps, took 7.9% of the top's cell area.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# detailed routing, M2 to M7
set route_bottom_layer M2
set route_top_layer M7
set route_time_limit 5400

# fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# drop estimate of the grid
# The workload power is the spine's whole sign-off at TT with every tile sending
# random data every cycle (runs/spine_signoff_first.rst).
set drop_supply_voltage 0.7
set drop_workload_power 0.210
