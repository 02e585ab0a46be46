module apb_fanout
  import exchange_pkg::*;
(
  input  logic                                   apb_clock,
  input  logic                                   presetn,
  input  logic                                   apb_psel,
  input  logic [APB_ADDR_BITS-1:SLICE_ADDR_BITS] apb_slice,
  output logic [SLICES-1:0]                      slice_psel,
  input  logic [SLICES-1:0][APB_DATA_BITS-1:0]   slice_prdata,
  input  logic [SLICES-1:0]                      slice_pready,
  output logic [APB_DATA_BITS-1:0]               apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr
);

  localparam int SLICE_FIELD_BITS = APB_ADDR_BITS - SLICE_ADDR_BITS;
  localparam logic [SLICE_FIELD_BITS-1:0] FIRST_UNMAPPED = SLICE_FIELD_BITS'(SLICES);

  logic reset_n;
  logic unmapped;
  logic accept;
  logic answer;

  always_ff @(posedge apb_clock) begin
    reset_n <= presetn;
  end

  // slice decode
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    assign slice_psel[i] = apb_psel & (apb_slice == i);
  end

  // slice numbers past the last slice complete at once with an error, and one register
  // gives both ready and error, since nothing else raises the error
  assign unmapped = apb_slice >= FIRST_UNMAPPED;
  assign accept = apb_psel & unmapped & !answer & reset_n;

  always_ff @(posedge apb_clock) begin
    if (!reset_n) begin
      answer <= 1'b0;
    end else begin
      answer <= accept;
    end
  end

  // slices drive zero unless they complete. Bits that no slice register defines, and
  // the zero bits of the tile count field, are left out of the OR, because the slice's
  // timing view has no arc for a bit that it ties low.
  localparam logic [APB_DATA_BITS-1:0] READ_BITS = (APB_DATA_BITS'(TILES_PER_SLICE) << 8) | APB_DATA_BITS'((1 << TILES_PER_SLICE) - 1);

  always_comb begin
    apb_prdata = '0;
    for (int i = 0; i < SLICES; i++) begin
      apb_prdata = apb_prdata | (slice_prdata[i] & READ_BITS);
    end
  end

  assign apb_pready = (|slice_pready) | answer;
  assign apb_pslverr = answer;

endmodule
