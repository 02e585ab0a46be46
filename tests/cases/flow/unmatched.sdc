source constraints/exchange_slice.sdc

# deliberate test bug: a port that the slice does not have
set_input_delay 100 -clock xclk [get_ports tile_tx_parity]
