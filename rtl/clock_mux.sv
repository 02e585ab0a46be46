module clock_mux (
  input  logic select,
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  logic select_n;

  // a plain and-or is enough, because the select only changes while both clocks are low
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1(clock_0),
    .A2(select_n),
    .B1(clock_1),
    .B2(select),
    .Y(clock_out)
  );

endmodule
