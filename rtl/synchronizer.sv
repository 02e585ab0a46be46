module synchronizer (
  input  logic clock,
  input  logic data,
  output logic synced
);

  logic first_n;

  // each stage inverts, so the second stage restores the polarity
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clock),
    .D(data),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clock),
    .D(first_n),
    .QN(synced)
  );

endmodule
