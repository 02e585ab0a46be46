module receive_crossbar
  import exchange_pkg::*;
(
  input  logic [SHIFT_PHASES-1:0]                                   group_clock,
  input  logic                                                      scan_en,
  input  logic                                                      exchange_reset_n,
  input  logic                                                      phase_open,
  input  logic [TILES_PER_SLICE-1:0]                                lane_enable,
  input  logic [TILES_PER_SLICE-1:0][DATA_BITS-1:0]                 injection_data,
  input  logic [TILES_PER_SLICE-1:0]                                injection_valid,
  input  logic [RING_BUSES-1:0][DATA_BITS-1:0]                      ring_data,
  input  logic [RING_BUSES-1:0]                                     ring_valid,
  input  logic [TILES_PER_SLICE-1:0][BUS_BITS-1:0][SELECT_BITS-1:0] bit_select,
  output logic [TILES_PER_SLICE-1:0][DATA_BITS-1:0]                 tile_rx_data,
  output logic [TILES_PER_SLICE-1:0]                                tile_rx_valid
);

  localparam int MUX_INPUTS = 2 ** SELECT_BITS;
  localparam int GROUP_BITS = DATA_BITS / SHIFT_PHASES;

  logic [COLUMN_TILES-1:0][BUS_BITS-1:0]    source_bus;
  logic [BUS_BITS-1:0][MUX_INPUTS-1:0]      source;
  logic [TILES_PER_SLICE-1:0][BUS_BITS-1:0] picked;
  logic                                     valid_clock;

  // select s = 8h + t is local tile t of the slice h hops upstream, so the own injection
  // registers come first and ring lane l follows as source 8 + l
  for (genvar t = 0; t < TILES_PER_SLICE; t++) begin : g_local
    assign source_bus[t] = {injection_valid[t], injection_data[t]};
  end

  for (genvar l = 0; l < RING_BUSES; l++) begin : g_ring
    assign source_bus[TILES_PER_SLICE + l] = {ring_valid[l], ring_data[l]};
  end

  for (genvar b = 0; b < BUS_BITS; b++) begin : g_column
    for (genvar s = 0; s < COLUMN_TILES; s++) begin : g_source
      assign source[b][s] = source_bus[s][b];
    end

    // selects past the last tile give a word with valid low
    if (COLUMN_TILES < MUX_INPUTS) begin : g_unused
      assign source[b][MUX_INPUTS-1:COLUMN_TILES] = '0;
    end
  end

  // multiplexers
  always_comb begin
    for (int t = 0; t < TILES_PER_SLICE; t++) begin
      for (int b = 0; b < BUS_BITS; b++) begin
        picked[t][b] = source[b][bit_select[t][b]];
      end
    end
  end

  // data registers, gated by phase and lane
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
        assign incoming[i] = picked[t][SHIFT_PHASES * i + k];
        assign tile_rx_data[t][SHIFT_PHASES * i + k] = stored[i];
      end

      always_ff @(posedge data_clock) begin
        stored <= incoming;
      end
    end
  end

  // valid registers, cleared on a disabled lane
  clock_gate u_valid_gate (
    .clock(group_clock[VALID_GROUP]),
    .enable(phase_open),
    .test_enable(scan_en),
    .gated_clock(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!exchange_reset_n) begin
      tile_rx_valid <= '0;
    end else begin
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        tile_rx_valid[t] <= picked[t][DATA_BITS] & lane_enable[t];
      end
    end
  end

endmodule
