# deliberate test bug: clocks without any port delay, so every port path is unconstrained
create_clock -name xclk -period 909 [get_ports xclk]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach clock {shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
