set design_top exchange_slice

# routing: M1 to M6, clocks on M4 and up
set signal_layers M2-M6
set clock_layers M4-M6

# The slow-corner sizes of repair keep to cells that scan and routing can use:
# no plain flops (no scan twin), no sub-x1 cells that crowd M1 and M2 pins.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# placement
set place_density 0.62
set tile_side_density 30
set corner_density 20
set corner_width 12.0

# flops left out of the scan chains
set scan_plain_flops {*.u_sync_*.u_first *.u_sync_*.u_second}
