# Read alone, this is the flow's file. scan_en then stays free, so every register sees both
# its functional clock and its shift phase, and both kinds of path get repaired. The mode
# files set constraint_mode and read this one. The views mode is the flow's without the
# drivers at the inputs, which would otherwise be counted into every arc of the timing views.
if {![info exists constraint_mode]} {
  set constraint_mode flow
}

# clocks
set xclk_period 909
set pclk_period 10000
set shift_period 10000
set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

create_clock -name xclk -period $xclk_period [get_ports xclk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Each phase is one tclk high time in every fourth tclk period, a quarter period after the one before.
foreach clock $shift_clocks {
  set rise [expr {[lsearch $shift_clocks $clock] * $shift_period / 4}]
  create_clock -name $clock -period $shift_period -waveform [list $rise [expr {$rise + $shift_period / 8}]] [get_ports $clock]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {$constraint_mode eq "shift"} {
  # scan_en high selects the shift phases at the four group clock muxes and at the pclk mux
  set_case_analysis 1 [get_ports scan_en]
} elseif {$constraint_mode in {func capture}} {
  # scan_en low selects xclk and pclk at the same muxes
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en free, the functional clocks and the shift phases meet at the clock muxes
  # and never run together, so each is timed only against its own kind.
  set_clock_groups -logically_exclusive -group {xclk pclk} -group $shift_clocks
}

# drivers and loads
if {$constraint_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
if {[catch {source /opt/signoff/sdc.tcl}]} {
  # A reader that may not open sdc.tcl counts from the ideal clock, which is also what
  # sdc.tcl gives before the clock tree is built.
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
}

foreach clock [concat xclk pclk $shift_clocks] {
  set outside($clock) [at_mean_arrival $clock]
}

proc port_delay {way clocks min max ports {add {}}} {
  global outside
  foreach clock $clocks {
    set_${way}_delay {*}$outside($clock) {*}$add -min $min $ports
    set_${way}_delay {*}$outside($clock) {*}$add -max $max $ports
    set add -add_delay
  }
}

# In shift, the xclk ports face all four phases, because their bits are spread over every
# group, and the pclk ports face phase 0, which then clocks the pclk registers.
if {$constraint_mode eq "shift"} {
  set xclk_side $shift_clocks
  set pclk_side shift_clk0
} else {
  set xclk_side xclk
  set pclk_side pclk
}

# An input driven by a register of the neighbouring block changes no earlier than 3% of xclk
# (27 ps). That register's clock to output and port buffer take about 50 ps at FF, less the
# skew between blocks, and an output promises the same.
set facing_register [expr {0.03 * $xclk_period}]

# ring
port_delay input $xclk_side $facing_register [expr {0.50 * $xclk_period}] [get_ports {ring_in_data[*] ring_in_valid[*]}]
port_delay output $xclk_side [expr {-$facing_register}] [expr {0.55 * $xclk_period}] [get_ports {ring_out_data[*] ring_out_valid[*]}]

# tiles
port_delay input $xclk_side 0 [expr {0.55 * $xclk_period}] [get_ports {tile_tx_data[*] tile_tx_valid[*] tile_rx_sel[*]}]
port_delay output $xclk_side 0 [expr {0.55 * $xclk_period}] [get_ports {tile_rx_data[*] tile_rx_valid[*]}]

# exchange control, registered beside the pin
port_delay input $xclk_side $facing_register [expr {0.80 * $xclk_period}] [get_ports {exchange_en xrst_n}]

# apb
port_delay input $pclk_side 0 [expr {0.60 * $pclk_period}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_delay output $pclk_side 0 [expr {0.60 * $pclk_period}] [get_ports {apb_prdata[*] apb_pready}]
port_delay input $pclk_side 0 [expr {0.80 * $pclk_period}] [get_ports presetn]

# The slice_id strap is static, and is timed as the apb input that it is read with.
port_delay input $pclk_side 0 [expr {0.60 * $pclk_period}] [get_ports {slice_id[*]}]

# scan
# The flow's and the views' files time the scan ports against both kinds of clock, since
# scan_en is free there; the clock groups keep the two kinds apart.
if {$constraint_mode in {func capture flow views}} {
  # Outside shift a chain's ends run on its functional clock. The chain of pclk registers is
  # found by its registers, since the chains are stitched by placement. Each end's minimum is
  # 3% of its own clock: 27 ps on xclk, 300 ps on pclk.
  set pclk_chain {}
  set pclk_data [all_registers -clock pclk -data_pins]
  set pclk_outputs [all_registers -clock pclk -output_pins]
  if {[llength $pclk_data]} {
    foreach pin [concat [get_fanin -to $pclk_data -startpoints_only -flat] [get_fanout -from $pclk_outputs -endpoints_only -flat]] {
      if {[regexp {^scan_(in|out)\[} [get_full_name $pin]]} {
        lappend pclk_chain [get_full_name $pin]
      }
    }
  }
  # The top passes a chain's end to its own scan_out port under a budget of half a period
  # too, so the slice keeps a tenth of a period of it for the top's buffer and wiring.
  foreach way {input output} ports {scan_in scan_out} sign {1 -1} share {0.50 0.60} {
    set on_pclk {}
    set on_xclk {}
    foreach port [get_ports "$ports\[*\]"] {
      if {[get_full_name $port] in $pclk_chain} {
        lappend on_pclk $port
      } else {
        lappend on_xclk $port
      }
    }
    if {[llength $on_xclk]} {
      port_delay $way xclk [expr {$sign * $facing_register}] [expr {$share * $xclk_period}] $on_xclk
    }
    if {[llength $on_pclk]} {
      port_delay $way pclk [expr {$sign * 0.03 * $pclk_period}] [expr {0.50 * $pclk_period}] $on_pclk
    }
  }
}
if {$constraint_mode in {shift flow views}} {
  # A chain's phase follows its stitching, so scan ports face all four phases. Half the
  # distance between two phases keeps every pairing of phases within its window.
  if {$constraint_mode eq "shift"} {
    set add {}
  } else {
    set add -add_delay
  }
  port_delay input $shift_clocks $facing_register [expr {$shift_period / 8}] [get_ports {scan_in[*]}] $add
  port_delay output $shift_clocks [expr {-$facing_register}] [expr {$shift_period / 8}] [get_ports {scan_out[*]}] $add
}

# crossings
# pclk and xclk are asynchronous and meet only at the first stages of the synchronizers.
# Each crossing is bounded to one xclk period, and hold is left to the synchronizer.
set into_xclk [get_pins {*u_sync_lane_enable.u_first/D *u_sync_clear_request.u_first/D}]
set into_pclk [get_pins {*u_sync_valid_error.u_first/D *u_sync_acknowledge.u_first/D}]
set_max_delay -ignore_clock_latency $xclk_period -from [get_clocks pclk] -to $into_xclk
set_false_path -hold -from [get_clocks pclk] -to $into_xclk
set_max_delay -ignore_clock_latency $xclk_period -from [get_clocks xclk] -to $into_pclk
set_false_path -hold -from [get_clocks xclk] -to $into_pclk

# scan enable
if {$constraint_mode in {flow views}} {
  # scan_en comes from the controller, which changes it on a falling edge of tclk while every
  # phase is low. With scan_en free it is timed against the phases from half a tclk period
  # after their rising edge, with a quarter period more for the top's wiring.
  port_delay input $shift_clocks [expr {$shift_period / 8}] [expr {3 * $shift_period / 16}] [get_ports scan_en]
}
