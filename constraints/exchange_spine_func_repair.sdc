source [file join [file dirname [info script]] exchange_spine_func.sdc]

# tile inputs, hold margin for repair
# The top's budgets count from the mean clock arrival at its own registers, which the
# tree clocks about 15 ps after the slices' registers at FF. Flat timing counts from
# every register and reads the tile inputs' hold 11 ps worse, and capture 2.4 ps worse
# again, so repair in the functional mode takes their minimum input delay 15 ps earlier.
# Sign-off reads the functional constraints without it.
set_input_delay {*}$outside(xclk) -min -15 [get_ports {tile_tx_data[*] tile_tx_valid[*] tile_rx_sel[*]}]

# exchange_en, hold margin for repair
# Its first register is clocked behind the top's control multiplexer, 59 ps after the
# reference register at FF. On a layout whose repair passed it, sign-off read its hold
# at -1.8 ps in func and -4.4 ps in capture, which no repair sees, and flat timing at
# -15.6 and -16.9 ps, so it takes 25 ps.
set_input_delay {*}$outside(xclk) -min -25 [get_ports exchange_en]
