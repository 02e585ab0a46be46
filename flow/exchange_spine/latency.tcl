# xclk latency by group, in the functional mode behind a built tree

proc latency_range {pins edge} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_$edge}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_pins {patterns} {
  get_pins -of_objects [get_cells $patterns] -filter "name == CLK"
}

# The capture flops take the falling edge, half a period after the others.
set half_period [expr {[get_property [get_clocks xclk] period] / 2}]
set groups [list \
  "slices, xclk pins"            [get_pins u_slice_*/xclk] rise \
  "turn data and valid flops"    [clock_pins {u_turn_*.g_bit*.stored* u_turn_*.ring_out_valid*}] rise \
  "turn control flops"           [clock_pins {u_turn_*.reset_n* u_turn_*.exchange_phase* u_turn_*.drain_count*}] rise \
  "top control flops"            [clock_pins {exchange_reset_n* exchange_phase*}] rise \
  "turn clock gates"             [clock_pins {u_turn_*.g_bit*.u_data_gate.u_cell u_turn_*.u_valid_gate.u_cell}] rise \
  "capture gate"                 [clock_pins u_scan_clock_controller.u_capture_gate.u_cell] rise \
  "capture flops"                [clock_pins {u_scan_clock_controller.enable_* u_scan_clock_controller.first_pulse* u_scan_clock_controller.capture_enable*}] fall]

set handle [open $::env(STAGE_OUT).latency.txt w]
puts $handle "xclk latency at SS from the port, ps"
puts $handle [format "%-28s %6s %8s %8s %8s" group pins min mean max]
foreach {name pins edge} $groups {
  lassign [latency_range $pins $edge] count low mean high
  if {$edge eq "fall"} {
    set low [expr {$low - $half_period}]
    set mean [expr {$mean - $half_period}]
    set high [expr {$high - $half_period}]
  }
  puts $handle [format "%-28s %6d %8.1f %8.1f %8.1f" $name $count $low $mean $high]
}
close $handle
foreach scene [sta::scenes] {
  report_clock_latency -clock xclk -scenes [$scene name] -digits 1 >> $::env(STAGE_OUT).latency.txt
  report_clock_skew -clock xclk -scenes [$scene name] -digits 1 >> $::env(STAGE_OUT).latency.txt
  report_clock_skew -hold -clock xclk -scenes [$scene name] -digits 1 >> $::env(STAGE_OUT).latency.txt
}
