set design_top exchange_spine

# routing: M1 to M7, clocks on M4 and up; M8 and M9 carry power alone
set signal_layers M2-M7
set clock_layers M4-M7

# The slow-corner sizes of repair keep to cells that scan and routing can use.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

set place_density 0.55

# flops left out of the scan chains
set scan_plain_flops {u_reset_sync_* u_scan_clock_controller.*}
