module apb_fanout
  import exchange_pkg::*;
(
  input  logic                                   apb_clock,
  input  logic                                   presetn,
  input  logic                                   apb_psel,
  input  logic                                   apb_pwrite,
  input  logic [APB_ADDR_BITS-1:SLICE_ADDR_BITS] apb_slice,
  input  logic [SLICE_ADDR_BITS-1:2]             apb_word,
  output logic [SLICES-1:0]                      slice_psel,
  input  logic [SLICES-1:0][APB_DATA_BITS-1:0]   slice_prdata,
  input  logic [SLICES-1:0]                      slice_pready,
  output logic [APB_DATA_BITS-1:0]               apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr
);

  localparam int SLICE_FIELD_BITS = APB_ADDR_BITS - SLICE_ADDR_BITS;
  localparam logic [SLICE_FIELD_BITS-1:0] FIRST_UNMAPPED = SLICE_FIELD_BITS'(SLICES);
  localparam logic [SLICE_FIELD_BITS-1:0] SPINE_PAGE = '1;
  localparam logic [SLICE_ADDR_BITS-3:0] SPINE_ID_WORD = 'h0;

  logic                     reset_n;
  logic                     unmapped;
  logic                     accept;
  logic                     answer;
  logic                     spine_accept;
  logic                     spine_ready;
  logic [REVISION_BITS-1:0] revision;
  logic [REVISION_BITS-1:0] revision_read;
  logic [SLICES-1:0][APB_DATA_BITS-1:0] slice_read;

  always_ff @(posedge apb_clock) begin
    reset_n <= presetn;
  end

  // slice decode
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    assign slice_psel[i] = apb_psel & (apb_slice == i);
  end

  // slice numbers past the last slice, but for the spine's own page, complete at once
  // with an error, and one register gives both ready and error, since nothing else
  // raises the error
  assign unmapped = (apb_slice >= FIRST_UNMAPPED) & (apb_slice != SPINE_PAGE);
  assign accept = apb_psel & unmapped & !answer & reset_n;

  always_ff @(posedge apb_clock) begin
    if (!reset_n) begin
      answer <= 1'b0;
    end else begin
      answer <= accept;
    end
  end

  // spine page, read only
  assign spine_accept = apb_psel & (apb_slice == SPINE_PAGE) & !spine_ready & reset_n;

  // registered, so that the timer sees a path from each bit to the port
  revision_field #(
    .WIDTH(REVISION_BITS),
    .VALUE(SPINE_REVISION)
  ) u_revision (
    .value(revision)
  );

  always_ff @(posedge apb_clock) begin
    if (!reset_n) begin
      spine_ready <= 1'b0;
      revision_read <= '0;
    end else begin
      spine_ready <= spine_accept;
      revision_read <= (spine_accept & !apb_pwrite & (apb_word == SPINE_ID_WORD)) ? revision : '0;
    end
  end

  // slices drive zero unless they complete. Bits that no slice register defines, and
  // the zero bits of the tile count field, are left out of the OR, because the slice's
  // timing view has no arc for a bit that it ties low.
  localparam logic [APB_DATA_BITS-1:0] READ_BITS = (APB_DATA_BITS'((1 << REVISION_BITS) - 1) << 12) |
                                                    (APB_DATA_BITS'(TILES_PER_SLICE) << 8) |
                                                    APB_DATA_BITS'((1 << TILES_PER_SLICE) - 1);

  // read data of each slice, in the cycle that it completes
  for (genvar i = 0; i < SLICES; i++) begin : g_slice_read
    read_mask #(
      .WIDTH(APB_DATA_BITS),
      .USED(READ_BITS)
    ) u_mask (
      .data(slice_prdata[i]),
      .enable(slice_pready[i]),
      .masked(slice_read[i])
    );
  end

  always_comb begin
    apb_prdata = '0;
    for (int i = 0; i < SLICES; i++) begin
      apb_prdata = apb_prdata | slice_read[i];
    end
    apb_prdata[15:12] = apb_prdata[15:12] | revision_read;
  end

  assign apb_pready = (|slice_pready) | answer | spine_ready;
  assign apb_pslverr = answer;

endmodule
