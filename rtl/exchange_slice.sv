module exchange_slice
  import exchange_pkg::*;
(
  input  logic                                   xclk,
  input  logic                                   xrst_n,
  input  logic                                   pclk,
  input  logic                                   presetn,
  input  logic                                   shift_clk0,
  input  logic                                   shift_clk1,
  input  logic                                   shift_clk2,
  input  logic                                   shift_clk3,
  input  logic                                   scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]           scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]           scan_out,
  input  logic                                   exchange_en,
  input  logic [2:0]                             slice_id,
  input  logic [TILES_PER_SLICE*DATA_BITS-1:0]   tile_tx_data,
  input  logic [TILES_PER_SLICE-1:0]             tile_tx_valid,
  input  logic [TILES_PER_SLICE*SELECT_BITS-1:0] tile_rx_sel,
  output logic [TILES_PER_SLICE*DATA_BITS-1:0]   tile_rx_data,
  output logic [TILES_PER_SLICE-1:0]             tile_rx_valid,
  input  logic [RING_BUSES*DATA_BITS-1:0]        ring_in_data,
  input  logic [RING_BUSES-1:0]                  ring_in_valid,
  output logic [RING_BUSES*DATA_BITS-1:0]        ring_out_data,
  output logic [RING_BUSES-1:0]                  ring_out_valid,
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [SLICE_ADDR_BITS-1:0]             apb_paddr,
  input  logic [APB_DATA_BITS-1:0]               apb_pwdata,
  output logic [APB_DATA_BITS-1:0]               apb_prdata,
  output logic                                   apb_pready
);

  logic [SHIFT_PHASES-1:0]                                   group_clock;
  logic                                                      apb_clock;
  logic                                                      exchange_reset_n;
  logic                                                      apb_reset_n;
  logic                                                      exchange_phase;
  logic                                                      phase_open;
  logic [TILES_PER_SLICE-1:0]                                lane_enable;
  logic [TILES_PER_SLICE-1:0]                                valid_error;
  logic [TILES_PER_SLICE-1:0][DATA_BITS-1:0]                 injection_data;
  logic [TILES_PER_SLICE-1:0]                                injection_valid;
  logic [RING_BUSES-1:0][DATA_BITS-1:0]                      ring_data;
  logic [RING_BUSES-1:0]                                     ring_valid;
  logic [TILES_PER_SLICE-1:0][BUS_BITS-1:0][SELECT_BITS-1:0] bit_select;
  logic                                                      unused_inputs;

  // scan chains are stitched in the layout, so the outputs stand tied low here
  // and a slice reads neither apb_penable nor the address and data bits it has no use for
  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, apb_penable, apb_paddr[1:0], apb_pwdata[APB_DATA_BITS-1:TILES_PER_SLICE]};

  slice_clocking u_clocking (
    .xclk(xclk),
    .pclk(pclk),
    .shift_clk0(shift_clk0),
    .shift_clk1(shift_clk1),
    .shift_clk2(shift_clk2),
    .shift_clk3(shift_clk3),
    .scan_en(scan_en),
    .xrst_n(xrst_n),
    .presetn(presetn),
    .exchange_en(exchange_en),
    .group_clock(group_clock),
    .apb_clock(apb_clock),
    .exchange_reset_n(exchange_reset_n),
    .apb_reset_n(apb_reset_n),
    .exchange_phase(exchange_phase),
    .phase_open(phase_open)
  );

  injection_stage u_injection (
    .group_clock(group_clock),
    .scan_en(scan_en),
    .exchange_reset_n(exchange_reset_n),
    .exchange_phase(exchange_phase),
    .phase_open(phase_open),
    .lane_enable(lane_enable),
    .tile_tx_data(tile_tx_data),
    .tile_tx_valid(tile_tx_valid),
    .injection_data(injection_data),
    .injection_valid(injection_valid),
    .valid_error(valid_error)
  );

  ring_stage u_ring (
    .group_clock(group_clock),
    .scan_en(scan_en),
    .exchange_reset_n(exchange_reset_n),
    .phase_open(phase_open),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .injection_data(injection_data),
    .injection_valid(injection_valid),
    .ring_data(ring_data),
    .ring_valid(ring_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  select_path u_select (
    .group_clock(group_clock),
    .scan_en(scan_en),
    .exchange_reset_n(exchange_reset_n),
    .phase_open(phase_open),
    .tile_rx_sel(tile_rx_sel),
    .bit_select(bit_select)
  );

  receive_crossbar u_crossbar (
    .group_clock(group_clock),
    .scan_en(scan_en),
    .exchange_reset_n(exchange_reset_n),
    .phase_open(phase_open),
    .lane_enable(lane_enable),
    .injection_data(injection_data),
    .injection_valid(injection_valid),
    .ring_data(ring_data),
    .ring_valid(ring_valid),
    .bit_select(bit_select),
    .tile_rx_data(tile_rx_data),
    .tile_rx_valid(tile_rx_valid)
  );

  slice_apb u_apb (
    .apb_clock(apb_clock),
    .apb_reset_n(apb_reset_n),
    .control_clock(group_clock[CONTROL_GROUP]),
    .exchange_reset_n(exchange_reset_n),
    .slice_id(slice_id),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_word(apb_paddr[SLICE_ADDR_BITS-1:2]),
    .apb_pwdata(apb_pwdata[TILES_PER_SLICE-1:0]),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .valid_error(valid_error),
    .lane_enable(lane_enable)
  );

endmodule
