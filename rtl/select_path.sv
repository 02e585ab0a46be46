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

  // each copy drives the multiplexers of one region of adjacent bit positions, which
  // splits the fan-out of about 16,000 multiplexer inputs four ways
  localparam int SELECT_COPIES = 4;
  localparam int FIRST_SELECT_GROUP = 2;
  localparam int SELECT_GROUPS = 2;

  logic [SELECT_COPIES-1:0][TILES_PER_SLICE-1:0][SELECT_BITS-1:0] copy_select;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_copy
    logic                                        select_clock;
    logic [TILES_PER_SLICE-1:0][SELECT_BITS-1:0] stored;

    clock_gate u_select_gate (
      .clock(group_clock[FIRST_SELECT_GROUP + c * SELECT_GROUPS / SELECT_COPIES]),
      .enable(phase_open),
      .test_enable(scan_en),
      .gated_clock(select_clock)
    );

    always_ff @(posedge select_clock) begin
      if (!exchange_reset_n) begin
        stored <= '0;
      end else begin
        stored <= tile_rx_sel;
      end
    end

    assign copy_select[c] = stored;
  end

  // bit position to copy
  for (genvar b = 0; b < BUS_BITS; b++) begin : g_bit
    for (genvar t = 0; t < TILES_PER_SLICE; t++) begin : g_tile
      assign bit_select[t][b] = copy_select[b * SELECT_COPIES / BUS_BITS][t];
    end
  end

endmodule
