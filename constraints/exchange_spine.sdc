# Read alone, this is the flow's file. scan_mode and scan_en then stay free, so the turn
# registers see both xclk and their shift phase, and both kinds of path get repaired. The
# mode files set constraint_mode and read this one. The views mode is the flow's without
# the drivers at the inputs, which would otherwise be counted into every arc of the
# timing views.
if {![info exists constraint_mode]} {
  set constraint_mode flow
}

# clocks
set xclk_period 909
set pclk_period 10000
set tclk_period 2500
set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

create_clock -name xclk -period $xclk_period [get_ports xclk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tclk -period $tclk_period [get_ports tclk]

# Phase k is tclk divided by four. Its gate passes the high half of tclk period k in every
# frame of four periods.
foreach clock $shift_clocks {
  set phase [lsearch $shift_clocks $clock]
  set first [expr {2 * $phase + 1}]
  create_generated_clock -name $clock -source [get_ports tclk] -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
    [get_pins u_scan_clock_controller.u_phase_gate_$phase.u_cell/GCLK]
}

# phase 0, forwarded to the tester
create_generated_clock -name shift_clk_out -source [get_pins u_scan_clock_controller.u_phase_gate_0.u_cell/GCLK] \
  -master_clock shift_clk0 -divide_by 1 [get_ports shift_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {$constraint_mode eq "func"} {
  # scan_mode low passes xclk straight to the slices and holds the controller idle, with
  # the internal scan enable low
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$constraint_mode eq "capture"} {
  # scan_mode high sends xclk through the capture gate
  set_case_analysis 1 [get_ports scan_mode]
  # Capture follows the end of the last frame, so scan_en and the controller's hold register
  # are low, and so is the internal scan enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_pins u_scan_clock_controller.hold*/QN]
} elseif {$constraint_mode eq "shift"} {
  # scan_mode high sends xclk through the capture gate
  set_case_analysis 1 [get_ports scan_mode]
  # scan_en high raises the internal scan enable, which selects the phases
  set_case_analysis 1 [get_ports scan_en]
  # The capture gate stays shut while the internal scan enable is high, so no xclk edge
  # reaches the slices or the reset synchronizer.
  set_case_analysis 0 [get_pins u_scan_clock_controller.u_capture_gate.u_cell/GCLK]
  # the tester holds both resets inactive through shift
  set_case_analysis 1 [get_ports {xrst_n presetn}]
} else {
  # With the selects free, the functional clocks and the phases meet at the clock muxes
  # and never run together, so each is timed only against its own kind.
  set_clock_groups -logically_exclusive -group {xclk pclk} -group [concat $shift_clocks shift_clk_out]
}

if {$constraint_mode in {func capture}} {
  # The phases stay low outside shift, and each slice's timing view would time its
  # registers against them.
  set_case_analysis 0 [get_pins {u_slice_*/shift_clk*}]
  # the tester holds scan_in outside shift
  set_case_analysis 0 [get_ports {scan_in[*]}]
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

foreach clock [concat xclk pclk tclk $shift_clocks] {
  set outside($clock) [at_mean_arrival $clock]
}
set outside(shift_clk_out) [list -clock shift_clk_out]

proc port_delay {way clocks min max ports} {
  global outside
  set add {}
  foreach clock $clocks {
    set_${way}_delay {*}$outside($clock) {*}$add -min $min $ports
    set_${way}_delay {*}$outside($clock) {*}$add -max $max $ports
    set add -add_delay
  }
}

# In shift, the xclk ports face all four phases, because their bits are spread over every
# group, and the apb ports face phase 0, which then clocks the pclk registers.
if {$constraint_mode eq "shift"} {
  set xclk_side $shift_clocks
  set pclk_side shift_clk0
} else {
  set xclk_side xclk
  set pclk_side pclk
}

# tiles and exchange control
port_delay input $xclk_side 0 [expr {0.40 * $xclk_period}] [get_ports {tile_tx_data[*] tile_tx_valid[*] tile_rx_sel[*] exchange_en}]
port_delay output $xclk_side 0 [expr {0.40 * $xclk_period}] [get_ports {tile_rx_data[*] tile_rx_valid[*]}]

# apb
port_delay input $pclk_side 0 [expr {0.50 * $pclk_period}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_delay output $pclk_side 0 [expr {0.50 * $pclk_period}] [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# The tester changes scan_en on the falling edge of tclk. It is timed where no mode holds it.
if {$constraint_mode in {func flow views}} {
  port_delay input tclk 0 [expr {0.50 * $tclk_period}] [get_ports scan_en]
}

# scan
if {$constraint_mode in {func capture}} {
  # Outside shift a chain's end runs on its functional clock, which is found from the
  # register that launches it.
  set on_pclk {}
  set on_xclk {}
  foreach port [get_ports {scan_out[*]}] {
    set clocks {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    if {"pclk" in $clocks} {
      lappend on_pclk $port
    } else {
      lappend on_xclk $port
    }
  }
  if {[llength $on_xclk]} {
    port_delay output xclk 0 [expr {0.50 * $xclk_period}] $on_xclk
  }
  if {[llength $on_pclk]} {
    port_delay output pclk 0 [expr {0.50 * $pclk_period}] $on_pclk
  }
} else {
  # The tester drives scan_in and samples scan_out against shift_clk_out. Half the distance
  # between two phases keeps a chain of any phase within its window.
  port_delay input shift_clk_out 0 [expr {$tclk_period / 2}] [get_ports {scan_in[*]}]
  port_delay output shift_clk_out 0 [expr {$tclk_period / 2}] [get_ports {scan_out[*]}]
}

# resets
# xrst_n and presetn are asynchronous and reach only the reset synchronizers, which clear
# at once and release on a clock edge. Each is bounded to one period of its synchronizer's
# clock, and removal is left to the synchronizer.
set_max_delay -ignore_clock_latency $xclk_period -from [get_ports xrst_n]
set_false_path -hold -from [get_ports xrst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan enable
if {$constraint_mode in {flow views}} {
  # The internal scan enable falls three falling xclk edges ahead of the first capture
  # pulse, and is constant in every sign-off mode. Its spread into the functional clocks
  # is bounded here to three xclk periods.
  set_max_delay -ignore_clock_latency [expr {3 * $xclk_period}] -from [get_clocks tclk] -to [get_clocks {xclk pclk}]
  set_false_path -hold -from [get_clocks tclk] -to [get_clocks {xclk pclk}]

  # The port reaches the internal scan enable through an OR with the controller's hold
  # register, which is high whenever the port falls, so only the register's fall reaches
  # the functional registers. After the port rises, no xclk or pclk edge reaches them
  # until the internal scan enable has fallen again.
  set_false_path -from [get_ports scan_en] -to [get_clocks {xclk pclk}]

  # After the port rises, the first phase of a frame comes on the third rising edge of
  # tclk, since the first edge takes the port into the controller's tclk stage, the second
  # sets phase 0's gate enable and the third passes that gate. Setup is therefore timed
  # over three tclk periods from the launching edge, and hold stays at that edge. The
  # spine's scan shift simulation asserts the spacing after every rise of the port, and
  # that the port's fall never reaches the enable.
  set_multicycle_path -setup -start 3 -from [get_ports scan_en] -to [get_clocks $shift_clocks]
  set_multicycle_path -hold -start 2 -from [get_ports scan_en] -to [get_clocks $shift_clocks]

  # The hold register's edges meet no shift phase. It falls a full tclk period after the
  # last phase of a frame, and the next phase follows a new rise of the port, and it
  # rises while the port already holds the enable high. The scan shift simulations
  # assert that the enable changes only while every phase is low.
  set_false_path -from [get_cells u_scan_clock_controller.hold*] -to [get_clocks $shift_clocks]

  # The timer infers clock-gating checks where the internal scan enable selects between
  # two clocks at the top's clock multiplexers. The controller changes it only while both
  # clocks are low, which the scan shift simulation asserts at every change, and pclk is
  # held low in the test modes. Every sign-off mode holds the select constant, so these
  # checks are dropped here alone, or hold repair pads the scan enable for them.
  set_disable_inferred_clock_gating [get_pins {u_control_mux.u_and_or/B2 u_pclk_mux.u_and_or/B2 u_turn_*.u_group_mux_*.u_and_or/B2}]
}
