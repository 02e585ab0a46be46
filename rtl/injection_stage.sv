module injection_stage
  import exchange_pkg::*;
(
  input  logic [SHIFT_PHASES-1:0]                   group_clock,
  input  logic                                      scan_en,
  input  logic                                      exchange_reset_n,
  input  logic                                      exchange_phase,
  input  logic                                      phase_open,
  input  logic [TILES_PER_SLICE-1:0]                lane_enable,
  input  logic [TILES_PER_SLICE-1:0][DATA_BITS-1:0] tile_tx_data,
  input  logic [TILES_PER_SLICE-1:0]                tile_tx_valid,
  output logic [TILES_PER_SLICE-1:0][DATA_BITS-1:0] injection_data,
  output logic [TILES_PER_SLICE-1:0]                injection_valid,
  output logic [TILES_PER_SLICE-1:0]                valid_error
);

  localparam int GROUP_BITS = DATA_BITS / SHIFT_PHASES;

  logic valid_clock;

  // data bits, gated by phase and lane
  for (genvar t = 0; t < TILES_PER_SLICE; t++) begin : g_tile
    logic data_enable;

    assign data_enable = phase_open & lane_enable[t];

    for (genvar k = 0; k < SHIFT_PHASES; k++) begin : g_group
      logic                  data_clock;
      logic [GROUP_BITS-1:0] incoming;
      logic [GROUP_BITS-1:0] stored;

      clock_gate u_data_gate (
        .clock(group_clock[k]),
        .enable(data_enable),
        .test_enable(scan_en),
        .gated_clock(data_clock)
      );

      for (genvar i = 0; i < GROUP_BITS; i++) begin : g_bit
        assign incoming[i] = tile_tx_data[t][SHIFT_PHASES * i + k];
        assign injection_data[t][SHIFT_PHASES * i + k] = stored[i];
      end

      always_ff @(posedge data_clock) begin
        stored <= incoming;
      end
    end
  end

  // valid bits, gated by phase only
  clock_gate u_valid_gate (
    .clock(group_clock[VALID_GROUP]),
    .enable(phase_open),
    .test_enable(scan_en),
    .gated_clock(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!exchange_reset_n) begin
      injection_valid <= '0;
    end else begin
      injection_valid <= tile_tx_valid & lane_enable & {TILES_PER_SLICE{exchange_phase}};
    end
  end

  // refused transmits on disabled lanes
  assign valid_error = tile_tx_valid & ~lane_enable & {TILES_PER_SLICE{exchange_phase}};

endmodule
