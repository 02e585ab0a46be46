module exchange_spine
  import exchange_pkg::*;
(
  input  logic                                xclk,
  input  logic                                xrst_n,
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                tclk,
  input  logic                                exchange_en,
  input  logic [COLUMN_TILES*DATA_BITS-1:0]   tile_tx_data,
  input  logic [COLUMN_TILES-1:0]             tile_tx_valid,
  input  logic [COLUMN_TILES*SELECT_BITS-1:0] tile_rx_sel,
  output logic [COLUMN_TILES*DATA_BITS-1:0]   tile_rx_data,
  output logic [COLUMN_TILES-1:0]             tile_rx_valid,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]            apb_paddr,
  input  logic [APB_DATA_BITS-1:0]            apb_pwdata,
  output logic [APB_DATA_BITS-1:0]            apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,
  input  logic                                scan_mode,
  input  logic                                scan_en,
  input  logic [SPINE_SCAN_CHAINS-1:0]        scan_in,
  output logic [SPINE_SCAN_CHAINS-1:0]        scan_out,
  output logic                                shift_clk_out
);

  localparam int SLICE_TILE_BITS = TILES_PER_SLICE * DATA_BITS;
  localparam int SLICE_SELECT_BITS = TILES_PER_SLICE * SELECT_BITS;
  localparam int RING_DATA_BITS = RING_BUSES * DATA_BITS;
  localparam int COLUMN_SLICES = SLICES / 2;
  localparam int SLICE_CHAINS = 2 * SLICE_SCAN_CHAINS;

  logic                                     exchange_clock;
  logic                                     control_clock;
  logic                                     apb_clock;
  logic                                     scan_enable;
  logic [SHIFT_PHASES-1:0]                  shift_clock;
  logic                                     exchange_reset_synced;
  logic                                     apb_reset_synced;
  logic                                     exchange_reset_n;
  logic                                     apb_reset_n;
  logic                                     exchange_phase;
  logic [SLICES-1:0][RING_DATA_BITS-1:0]    ring_in_data;
  logic [SLICES-1:0][RING_BUSES-1:0]        ring_in_valid;
  logic [SLICES-1:0][RING_DATA_BITS-1:0]    ring_out_data;
  logic [SLICES-1:0][RING_BUSES-1:0]        ring_out_valid;
  logic [SLICES-1:0]                        slice_psel;
  logic [SLICES-1:0][APB_DATA_BITS-1:0]     slice_prdata;
  logic [SLICES-1:0]                        slice_pready;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic                                     unused_scan_in;

  // test clocks
  scan_clock_controller u_scan_clock_controller (
    .tclk(tclk),
    .xclk(xclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_enable(scan_enable),
    .shift_clock(shift_clock),
    .exchange_clock(exchange_clock)
  );

  assign shift_clk_out = shift_clock[0];

  // the top's own registers shift on the control group's phase, and its pclk registers on phase 0
  clock_mux u_control_mux (
    .select(scan_enable),
    .clock_0(exchange_clock),
    .clock_1(shift_clock[CONTROL_GROUP]),
    .clock_out(control_clock)
  );

  clock_mux u_pclk_mux (
    .select(scan_enable),
    .clock_0(pclk),
    .clock_1(shift_clock[0]),
    .clock_out(apb_clock)
  );

  // resets, synchronized once and registered once before they fan out
  reset_synchronizer u_reset_sync_xrst (
    .clock(exchange_clock),
    .reset_n(xrst_n),
    .synced_reset_n(exchange_reset_synced)
  );

  reset_synchronizer u_reset_sync_presetn (
    .clock(pclk),
    .reset_n(presetn),
    .synced_reset_n(apb_reset_synced)
  );

  always_ff @(posedge control_clock) begin
    exchange_reset_n <= exchange_reset_synced;
  end

  always_ff @(posedge apb_clock) begin
    apb_reset_n <= apb_reset_synced;
  end

  // exchange phase
  always_ff @(posedge control_clock) begin
    if (!exchange_reset_n) begin
      exchange_phase <= 1'b0;
    end else begin
      exchange_phase <= exchange_en;
    end
  end

  // ring and turns
  turn_stage u_turn_top (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .exchange_en(exchange_phase),
    .ring_in_data(ring_out_data[COLUMN_SLICES-1]),
    .ring_in_valid(ring_out_valid[COLUMN_SLICES-1]),
    .ring_out_data(ring_in_data[COLUMN_SLICES]),
    .ring_out_valid(ring_in_valid[COLUMN_SLICES])
  );

  turn_stage u_turn_bottom (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .exchange_en(exchange_phase),
    .ring_in_data(ring_out_data[SLICES-1]),
    .ring_in_valid(ring_out_valid[SLICES-1]),
    .ring_out_data(ring_in_data[0]),
    .ring_out_valid(ring_in_valid[0])
  );

  for (genvar i = 1; i < SLICES; i++) begin : g_hop
    if (i != COLUMN_SLICES) begin : g_stacked
      assign ring_in_data[i] = ring_out_data[i-1];
      assign ring_in_valid[i] = ring_out_valid[i-1];
      assign slice_scan_in[i] = slice_scan_out[i-1];
    end
  end

  // apb
  apb_fanout u_apb_fanout (
    .apb_clock(apb_clock),
    .presetn(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_slice(apb_paddr[APB_ADDR_BITS-1:SLICE_ADDR_BITS]),
    .apb_word(apb_paddr[SLICE_ADDR_BITS-1:2]),
    .slice_psel(slice_psel),
    .slice_prdata(slice_prdata),
    .slice_pready(slice_pready),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // chain i of a column runs through its four slices in ring order, and the turn banks'
  // chains are stitched in the layout, so their outputs stand tied low here
  assign slice_scan_in[0] = scan_in[SLICE_SCAN_CHAINS-1:0];
  assign slice_scan_in[COLUMN_SLICES] = scan_in[SLICE_CHAINS-1:SLICE_SCAN_CHAINS];
  assign scan_out[SLICE_SCAN_CHAINS-1:0] = slice_scan_out[COLUMN_SLICES-1];
  assign scan_out[SLICE_CHAINS-1:SLICE_SCAN_CHAINS] = slice_scan_out[SLICES-1];
  assign scan_out[SPINE_SCAN_CHAINS-1:SLICE_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[SPINE_SCAN_CHAINS-1:SLICE_CHAINS];

  exchange_slice u_slice_0 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0]),
    .exchange_en(exchange_phase),
    .slice_id(3'd0),
    .tile_tx_data(tile_tx_data[0*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[0*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[0*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[0*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[0*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[0]),
    .ring_in_valid(ring_in_valid[0]),
    .ring_out_data(ring_out_data[0]),
    .ring_out_valid(ring_out_valid[0]),
    .apb_psel(slice_psel[0]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[0]),
    .apb_pready(slice_pready[0])
  );

  exchange_slice u_slice_1 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1]),
    .exchange_en(exchange_phase),
    .slice_id(3'd1),
    .tile_tx_data(tile_tx_data[1*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[1*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[1*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[1*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[1*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[1]),
    .ring_in_valid(ring_in_valid[1]),
    .ring_out_data(ring_out_data[1]),
    .ring_out_valid(ring_out_valid[1]),
    .apb_psel(slice_psel[1]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[1]),
    .apb_pready(slice_pready[1])
  );

  exchange_slice u_slice_2 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2]),
    .exchange_en(exchange_phase),
    .slice_id(3'd2),
    .tile_tx_data(tile_tx_data[2*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[2*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[2*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[2*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[2*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[2]),
    .ring_in_valid(ring_in_valid[2]),
    .ring_out_data(ring_out_data[2]),
    .ring_out_valid(ring_out_valid[2]),
    .apb_psel(slice_psel[2]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[2]),
    .apb_pready(slice_pready[2])
  );

  exchange_slice u_slice_3 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3]),
    .exchange_en(exchange_phase),
    .slice_id(3'd3),
    .tile_tx_data(tile_tx_data[3*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[3*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[3*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[3*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[3*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[3]),
    .ring_in_valid(ring_in_valid[3]),
    .ring_out_data(ring_out_data[3]),
    .ring_out_valid(ring_out_valid[3]),
    .apb_psel(slice_psel[3]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[3]),
    .apb_pready(slice_pready[3])
  );

  exchange_slice u_slice_4 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[4]),
    .scan_out(slice_scan_out[4]),
    .exchange_en(exchange_phase),
    .slice_id(3'd4),
    .tile_tx_data(tile_tx_data[4*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[4*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[4*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[4*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[4*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[4]),
    .ring_in_valid(ring_in_valid[4]),
    .ring_out_data(ring_out_data[4]),
    .ring_out_valid(ring_out_valid[4]),
    .apb_psel(slice_psel[4]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[4]),
    .apb_pready(slice_pready[4])
  );

  exchange_slice u_slice_5 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[5]),
    .scan_out(slice_scan_out[5]),
    .exchange_en(exchange_phase),
    .slice_id(3'd5),
    .tile_tx_data(tile_tx_data[5*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[5*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[5*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[5*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[5*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[5]),
    .ring_in_valid(ring_in_valid[5]),
    .ring_out_data(ring_out_data[5]),
    .ring_out_valid(ring_out_valid[5]),
    .apb_psel(slice_psel[5]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[5]),
    .apb_pready(slice_pready[5])
  );

  exchange_slice u_slice_6 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[6]),
    .scan_out(slice_scan_out[6]),
    .exchange_en(exchange_phase),
    .slice_id(3'd6),
    .tile_tx_data(tile_tx_data[6*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[6*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[6*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[6*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[6*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[6]),
    .ring_in_valid(ring_in_valid[6]),
    .ring_out_data(ring_out_data[6]),
    .ring_out_valid(ring_out_valid[6]),
    .apb_psel(slice_psel[6]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[6]),
    .apb_pready(slice_pready[6])
  );

  exchange_slice u_slice_7 (
    .xclk(exchange_clock),
    .xrst_n(exchange_reset_n),
    .pclk(pclk),
    .presetn(apb_reset_n),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(slice_scan_in[7]),
    .scan_out(slice_scan_out[7]),
    .exchange_en(exchange_phase),
    .slice_id(3'd7),
    .tile_tx_data(tile_tx_data[7*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_tx_valid(tile_tx_valid[7*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .tile_rx_sel(tile_rx_sel[7*SLICE_SELECT_BITS +: SLICE_SELECT_BITS]),
    .tile_rx_data(tile_rx_data[7*SLICE_TILE_BITS +: SLICE_TILE_BITS]),
    .tile_rx_valid(tile_rx_valid[7*TILES_PER_SLICE +: TILES_PER_SLICE]),
    .ring_in_data(ring_in_data[7]),
    .ring_in_valid(ring_in_valid[7]),
    .ring_out_data(ring_out_data[7]),
    .ring_out_valid(ring_out_valid[7]),
    .apb_psel(slice_psel[7]),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[SLICE_ADDR_BITS-1:0]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(slice_prdata[7]),
    .apb_pready(slice_pready[7])
  );

endmodule
