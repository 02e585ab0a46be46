set design_top exchange_slice

# routing: M1 to M6, clocks on M4 and up
set signal_layers M2-M6
set clock_layers M4-M6

# Global routing keeps less of M3 and M5 back for the detailed router than of the
# horizontal layers. Half of the 1,848 ring lanes run straight up each of them
# between pins and registers, while M2, M4 and M6 stayed below 60% of capacity.
set routing_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.10 M6 0.25}

# The slow-corner sizes of repair keep to cells that scan and routing can use:
# no plain flops (no scan twin), no sub-x1 cells that crowd M1 and M2 pins.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# port-buffer strips along the bus edges, 12 rows deep
set bus_depth 3.24

# placement
set place_density 0.62
set tile_side_density 30
set corner_density 20
set corner_width 12.0

# spare clusters
# A grid of 6 by 4 over the core between the port-buffer strips, 18.06 um by 11.95 um,
# so that no point of the core lies more than 15 um (Manhattan) from a cluster's anchor.
# The point that falls in the notch is left out, the two below it move down so that
# their upper row stays under it, and the one on its east edge moves 3.5 um east.
set spare_clusters {
  {9.57 9.75}  {27.63 9.75}  {45.69 9.75}  {63.75 9.75}  {81.81 9.75}  {99.87 9.75}
  {9.57 21.70} {27.63 21.70} {45.69 21.70} {63.75 21.70} {81.81 21.70} {99.87 21.70}
  {9.57 32.40} {27.63 32.40} {45.69 33.65} {63.75 33.65} {81.81 33.65} {99.87 33.65}
               {31.10 45.60} {45.69 45.60} {63.75 45.60} {81.81 45.60} {99.87 45.60}
}

# flops left out of the scan chains
set scan_plain_flops {*.u_sync_*.u_first *.u_sync_*.u_second}

# a buffer at each scan_in port, placed once the chains are stitched
set scan_input_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_leaf_buffer BUFx4_ASAP7_75t_R
set clock_max_skew 20
set clock_max_slew 60

# hold, repaired at SS and FF in one session
set hold_margin 5

# The last repair, on routed wires, keeps more hold in hand than the earlier ones, since
# the least hold at FF moves by a few ps from one draw of the flow to another.
set routed_hold_margin 8

# detailed routing, M1 to M6
set route_bottom_layer M2
set route_top_layer M6
set route_time_limit 5400

# fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# static drop estimate at the typical corner
set drop_input_activity 0.3
set drop_supply_voltage 0.7
