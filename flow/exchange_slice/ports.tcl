# port order along each edge

# Bus edges are bit-major: for every bit (valid as bit 32) the 56 lanes lie side by
# side, so each bit column holds its share of every receive multiplexer.
set lanes [llength [get_ports {ring_in_valid[*]}]]
set ring_in_ports {}
set ring_out_ports {}
for {set bit 0} {$bit <= 32} {incr bit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$bit < 32} {
      set index [expr {32 * $lane + $bit}]
      lappend ring_in_ports "ring_in_data\[$index\]"
      lappend ring_out_ports "ring_out_data\[$index\]"
    } else {
      lappend ring_in_ports "ring_in_valid\[$lane\]"
      lappend ring_out_ports "ring_out_valid\[$lane\]"
    }
  }
}

# tile edge, one tile after another from the bottom
set tiles [llength [get_ports {tile_tx_valid[*]}]]
set select_bits [expr {[llength [get_ports {tile_rx_sel[*]}]] / $tiles}]
set tile_ports {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend tile_ports "tile_tx_valid\[$tile\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend tile_ports "tile_tx_data\[[expr {32 * $tile + $bit}]\]"
  }
  for {set bit 0} {$bit < $select_bits} {incr bit} {
    lappend tile_ports "tile_rx_sel\[[expr {$select_bits * $tile + $bit}]\]"
  }
  lappend tile_ports "tile_rx_valid\[$tile\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend tile_ports "tile_rx_data\[[expr {32 * $tile + $bit}]\]"
  }
}

# control edge from the bottom: scan, clocks, resets and control, APB
set control_ports {}
foreach pattern {scan_in[*] scan_out[*] scan_en shift_clk0 shift_clk1 shift_clk2 shift_clk3
                 xclk xrst_n exchange_en slice_id[*] pclk presetn
                 apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  lappend control_ports {*}[lsort -dictionary $names]
}
