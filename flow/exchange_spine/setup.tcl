set design_top exchange_spine

# routing: M1 to M7, clocks on M4 and up; M8 and M9 carry power alone
set signal_layers M2-M7
set clock_layers M4-M7

# The slow-corner sizes of repair keep to cells that scan and routing can use.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

set place_density 0.55

# scan
# The internal scan enable comes out of the controller's logic on a net that synthesis
# names freely, so it is found by the select pin of the top's own clock multiplexer.
set scan_enable_net u_control_mux.u_and_or/B2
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

