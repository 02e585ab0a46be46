module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  output logic synced_reset_n
);

  logic first_n;

  // the first stage is cleared and the second is set, so that with inverting outputs
  // both hold the asserted level until two edges after the release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clock),
    .D(1'b1),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clock),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(reset_n),
    .QN(synced_reset_n)
  );

endmodule
