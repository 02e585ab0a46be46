module slice_apb
  import exchange_pkg::*;
(
  input  logic                       apb_clock,
  input  logic                       apb_reset_n,
  input  logic                       control_clock,
  input  logic                       exchange_reset_n,
  input  logic [2:0]                 slice_id,
  input  logic                       apb_psel,
  input  logic                       apb_pwrite,
  input  logic [SLICE_ADDR_BITS-3:0] apb_word,
  input  logic [TILES_PER_SLICE-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0]   apb_prdata,
  output logic                       apb_pready,
  input  logic [TILES_PER_SLICE-1:0] valid_error,
  output logic [TILES_PER_SLICE-1:0] lane_enable
);

  localparam logic [SLICE_ADDR_BITS-3:0] SLICE_ID_WORD = 'h0;
  localparam logic [SLICE_ADDR_BITS-3:0] LANE_EN_WORD = 'h1;
  localparam logic [SLICE_ADDR_BITS-3:0] VALID_ERR_WORD = 'h2;

  logic                       accept;
  logic                       write;
  logic                       read;
  logic [TILES_PER_SLICE-1:0] read_value;
  logic [TILES_PER_SLICE-1:0] read_data;
  logic                       id_read;
  logic [TILES_PER_SLICE-1:0] lane_enable_register;
  logic [TILES_PER_SLICE-1:0] clear_request;
  logic [TILES_PER_SLICE-1:0] clear_start;
  logic [TILES_PER_SLICE-1:0] clear_busy;
  logic [TILES_PER_SLICE-1:0] acknowledge_synced;
  logic [TILES_PER_SLICE-1:0] error_synced;
  logic [TILES_PER_SLICE-1:0] request_synced;
  logic [TILES_PER_SLICE-1:0] clear;
  logic [TILES_PER_SLICE-1:0] error_sticky;
  logic [TILES_PER_SLICE-1:0] acknowledge;
  logic [REVISION_BITS-1:0]   revision;
  logic [REVISION_BITS-1:0]   revision_read;

  // access decode
  assign accept = apb_psel & !apb_pready & apb_reset_n;
  assign write = accept & apb_pwrite;
  assign read = accept & !apb_pwrite;

  always_comb begin
    case (apb_word)
      SLICE_ID_WORD: read_value = TILES_PER_SLICE'(slice_id);
      LANE_EN_WORD: read_value = lane_enable_register;
      VALID_ERR_WORD: read_value = error_synced & ~clear_busy;
      default: read_value = '0;
    endcase
  end

  // registered response, zero unless a transfer completes
  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      read_data <= '0;
      id_read <= 1'b0;
      revision_read <= '0;
    end else begin
      apb_pready <= accept;
      read_data <= read ? read_value : '0;
      id_read <= read & (apb_word == SLICE_ID_WORD);
      revision_read <= (read & (apb_word == SLICE_ID_WORD)) ? revision : '0;
    end
  end

  // The revision is registered like the other read data. The timer takes the tie
  // cells for constants, and a register keeps the field's output arcs in the slice's
  // timing view, which a zero bit read straight through a gate would lose.
  revision_field #(
    .WIDTH(REVISION_BITS),
    .VALUE(SLICE_REVISION)
  ) u_revision (
    .value(revision)
  );

  always_comb begin
    apb_prdata = '0;
    apb_prdata[TILES_PER_SLICE-1:0] = read_data;
    apb_prdata[11:8] = id_read ? 4'(TILES_PER_SLICE) : 4'h0;
    apb_prdata[15:12] = revision_read;
  end

  // lane enables
  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      lane_enable_register <= '1;
    end else if (write & (apb_word == LANE_EN_WORD)) begin
      lane_enable_register <= apb_pwdata;
    end
  end

  // clear requests
  assign clear_busy = clear_request | acknowledge_synced;
  assign clear_start = (write & (apb_word == VALID_ERR_WORD)) ? apb_pwdata & ~clear_busy : '0;

  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      clear_request <= '0;
    end else begin
      clear_request <= (clear_request & ~acknowledge_synced) | clear_start;
    end
  end

  // sticky errors in xclk
  assign clear = request_synced & ~acknowledge;

  always_ff @(posedge control_clock) begin
    if (!exchange_reset_n) begin
      error_sticky <= '0;
      acknowledge <= '0;
    end else begin
      error_sticky <= valid_error | (error_sticky & ~clear);
      acknowledge <= request_synced;
    end
  end

  // crossings
  for (genvar t = 0; t < TILES_PER_SLICE; t++) begin : g_lane
    synchronizer u_sync_lane_enable (
      .clock(control_clock),
      .data(lane_enable_register[t]),
      .synced(lane_enable[t])
    );

    synchronizer u_sync_clear_request (
      .clock(control_clock),
      .data(clear_request[t]),
      .synced(request_synced[t])
    );

    synchronizer u_sync_valid_error (
      .clock(apb_clock),
      .data(error_sticky[t]),
      .synced(error_synced[t])
    );

    synchronizer u_sync_acknowledge (
      .clock(apb_clock),
      .data(acknowledge[t]),
      .synced(acknowledge_synced[t])
    );
  end

endmodule
