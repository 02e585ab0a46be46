module ring_stage
  import exchange_pkg::*;
(
  input  logic [SHIFT_PHASES-1:0]                   group_clock,
  input  logic                                      scan_en,
  input  logic                                      exchange_reset_n,
  input  logic                                      phase_open,
  input  logic [RING_BUSES-1:0][DATA_BITS-1:0]      ring_in_data,
  input  logic [RING_BUSES-1:0]                     ring_in_valid,
  input  logic [TILES_PER_SLICE-1:0][DATA_BITS-1:0] injection_data,
  input  logic [TILES_PER_SLICE-1:0]                injection_valid,
  output logic [RING_BUSES-1:0][DATA_BITS-1:0]      ring_data,
  output logic [RING_BUSES-1:0]                     ring_valid,
  output logic [RING_BUSES-1:0][DATA_BITS-1:0]      ring_out_data,
  output logic [RING_BUSES-1:0]                     ring_out_valid
);

  localparam int FORWARDED = RING_BUSES - TILES_PER_SLICE;

  logic valid_clock;

  // one gate per bit position, shared by all lanes
  for (genvar b = 0; b < DATA_BITS; b++) begin : g_bit
    logic                  data_clock;
    logic [RING_BUSES-1:0] incoming;
    logic [RING_BUSES-1:0] stored;

    clock_gate u_data_gate (
      .clock(group_clock[b % SHIFT_PHASES]),
      .enable(phase_open),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    for (genvar l = 0; l < RING_BUSES; l++) begin : g_lane
      assign incoming[l] = ring_in_data[l][b];
      assign ring_data[l][b] = stored[l];
    end

    always_ff @(posedge data_clock) begin
      stored <= incoming;
    end
  end

  // valid bits
  clock_gate u_valid_gate (
    .clock(group_clock[VALID_GROUP]),
    .enable(phase_open),
    .test_enable(scan_en),
    .gated_clock(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!exchange_reset_n) begin
      ring_valid <= '0;
    end else begin
      ring_valid <= ring_in_valid;
    end
  end

  // output group 0 is the own injection and group g is input group g - 1, while the
  // last input group has been seen by every slice and goes no further
  assign ring_out_data = {ring_data[FORWARDED-1:0], injection_data};
  assign ring_out_valid = {ring_valid[FORWARDED-1:0], injection_valid};

endmodule
