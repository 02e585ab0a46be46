module select_path
  import exchange_pkg::*;
(
  input  logic [SHIFT_PHASES-1:0]                                   group_clock,
  input  logic                                                      scan_en,
  input  logic                                                      exchange_reset_n,
  input  logic                                                      phase_open,
  input  logic [TILES_PER_SLICE-1:0][SELECT_BITS-1:0]               tile_rx_sel,
  output logic [TILES_PER_SLICE-1:0][BUS_BITS-1:0][SELECT_BITS-1:0] bit_select
);

  localparam int KEPT_TILES = TILES_PER_SLICE - SELECT_MOVED_TILES;

  logic [SELECT_COPIES-1:0][TILES_PER_SLICE-1:0][SELECT_BITS-1:0] copy_select;

  // each copy drives the multiplexers of one region of adjacent bit positions, which
  // splits the fan-out of about 16,000 multiplexer inputs four ways
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_copy
    logic                                           select_clock;
    logic                                           moved_clock;
    logic [KEPT_TILES-1:0][SELECT_BITS-1:0]         stored;
    logic [SELECT_MOVED_TILES-1:0][SELECT_BITS-1:0] moved;

    clock_gate u_select_gate (
      .clock(group_clock[SELECT_GROUP[c]]),
      .enable(phase_open),
      .test_enable(scan_en),
      .gated_clock(select_clock)
    );

    if (SELECT_MOVED_GROUP[c] == SELECT_GROUP[c]) begin : g_same_group
      assign moved_clock = select_clock;
    end else begin : g_moved_group
      clock_gate u_moved_gate (
        .clock(group_clock[SELECT_MOVED_GROUP[c]]),
        .enable(phase_open),
        .test_enable(scan_en),
        .gated_clock(moved_clock)
      );
    end

    always_ff @(posedge select_clock) begin
      if (!exchange_reset_n) begin
        stored <= '0;
      end else begin
        stored <= tile_rx_sel[KEPT_TILES-1:0];
      end
    end

    always_ff @(posedge moved_clock) begin
      if (!exchange_reset_n) begin
        moved <= '0;
      end else begin
        moved <= tile_rx_sel[TILES_PER_SLICE-1:KEPT_TILES];
      end
    end

    assign copy_select[c] = {moved, stored};
  end

  // bit position to copy
  for (genvar b = 0; b < BUS_BITS; b++) begin : g_bit
    for (genvar t = 0; t < TILES_PER_SLICE; t++) begin : g_tile
      assign bit_select[t][b] = copy_select[b * SELECT_COPIES / BUS_BITS][t];
    end
  end

endmodule
