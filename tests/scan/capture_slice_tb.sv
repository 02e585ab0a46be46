`timescale 1ns/1ps

module capture_slice_tb;
  import exchange_pkg::*;

  localparam real TCLK_PERIOD = 2.5;
  localparam real XCLK_PERIOD = 0.909;
  localparam int SCAN_CHAINS = SLICE_SCAN_CHAINS;
  localparam string MESSAGE_PREFIX = "SCAN CAPTURE";
  localparam string CAPTURE_CLOCK_PLACE = "the slice's xclk port";

  // tester side
  logic tclk = 1'b0;
  logic xclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  bit   xclk_running = 1'b0;

  // controller outputs
  logic                    scan_enable;
  logic [SHIFT_PHASES-1:0] shift_clock;
  logic                    exchange_clock;

  // inputs held through each capture, the same at the netlist and the reference
  logic                                   xrst_n = 1'b1;
  logic                                   presetn = 1'b1;
  logic                                   exchange_en = 1'b0;
  logic [2:0]                             slice_id = '0;
  logic [TILES_PER_SLICE*DATA_BITS-1:0]   tile_tx_data = '0;
  logic [TILES_PER_SLICE-1:0]             tile_tx_valid = '0;
  logic [TILES_PER_SLICE*SELECT_BITS-1:0] tile_rx_sel = '0;
  logic [RING_BUSES*DATA_BITS-1:0]        ring_in_data = '0;
  logic [RING_BUSES-1:0]                  ring_in_valid = '0;
  logic                                   apb_psel = 1'b0;
  logic                                   apb_penable = 1'b0;
  logic                                   apb_pwrite = 1'b0;
  logic [SLICE_ADDR_BITS-1:0]             apb_paddr = '0;
  logic [APB_DATA_BITS-1:0]               apb_pwdata = '0;

  // netlist ports
  logic [SCAN_CHAINS-1:0]                scan_in = '0;
  wire  [SCAN_CHAINS-1:0]                scan_out;
  wire  [APB_DATA_BITS-1:0]              apb_prdata;
  wire                                   apb_pready;
  wire  [TILES_PER_SLICE*DATA_BITS-1:0]  tile_rx_data;
  wire  [TILES_PER_SLICE-1:0]            tile_rx_valid;
  wire  [RING_BUSES*DATA_BITS-1:0]       ring_out_data;
  wire  [RING_BUSES-1:0]                 ring_out_valid;

  always #(TCLK_PERIOD / 2) tclk = !tclk;

  always #(XCLK_PERIOD / 2) begin
    if (xclk_running || xclk) begin
      xclk = !xclk;
    end
  end

  scan_clock_controller u_controller (
    .tclk(tclk),
    .xclk(xclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_enable(scan_enable),
    .shift_clock(shift_clock),
    .exchange_clock(exchange_clock)
  );

  // pclk is held low by the tester in every test mode
  exchange_slice_netlist dut (
    .xclk(exchange_clock),
    .xrst_n(xrst_n),
    .pclk(1'b0),
    .presetn(presetn),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .exchange_en(exchange_en),
    .slice_id(slice_id),
    .tile_tx_data(tile_tx_data),
    .tile_tx_valid(tile_tx_valid),
    .tile_rx_sel(tile_rx_sel),
    .tile_rx_data(tile_rx_data),
    .tile_rx_valid(tile_rx_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready)
  );

  // the RTL, clocked by the bench alone
  logic                    reference_xclk = 1'b0;
  logic [SHIFT_PHASES-1:0] reference_shift_clock = '0;
  logic                    reference_scan_enable = 1'b0;

  wire [SCAN_CHAINS-1:0]               reference_scan_out;
  wire [APB_DATA_BITS-1:0]             reference_prdata;
  wire                                 reference_pready;
  wire [TILES_PER_SLICE*DATA_BITS-1:0] reference_rx_data;
  wire [TILES_PER_SLICE-1:0]           reference_rx_valid;
  wire [RING_BUSES*DATA_BITS-1:0]      reference_ring_data;
  wire [RING_BUSES-1:0]                reference_ring_valid;

  exchange_slice reference (
    .xclk(reference_xclk),
    .xrst_n(xrst_n),
    .pclk(1'b0),
    .presetn(presetn),
    .shift_clk0(reference_shift_clock[0]),
    .shift_clk1(reference_shift_clock[1]),
    .shift_clk2(reference_shift_clock[2]),
    .shift_clk3(reference_shift_clock[3]),
    .scan_en(reference_scan_enable),
    .scan_in('0),
    .scan_out(reference_scan_out),
    .exchange_en(exchange_en),
    .slice_id(slice_id),
    .tile_tx_data(tile_tx_data),
    .tile_tx_valid(tile_tx_valid),
    .tile_rx_sel(tile_rx_sel),
    .tile_rx_data(reference_rx_data),
    .tile_rx_valid(reference_rx_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(reference_ring_data),
    .ring_out_valid(reference_ring_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(reference_prdata),
    .apb_pready(reference_pready)
  );

  `include "capture_model.svh"

  task automatic draw_inputs();
    xrst_n = ($urandom % 4) != 0;
    presetn = ($urandom % 4) != 0;
    exchange_en = 1'($urandom);
    slice_id = 3'($urandom);
    for (int i = 0; i < $bits(tile_tx_data); i += 32) begin
      tile_tx_data[i +: 32] = $urandom;
    end
    tile_tx_valid = TILES_PER_SLICE'($urandom);
    for (int i = 0; i < $bits(tile_rx_sel); i += 16) begin
      tile_rx_sel[i +: 16] = 16'($urandom);
    end
    for (int i = 0; i < $bits(ring_in_data); i += 32) begin
      ring_in_data[i +: 32] = $urandom;
    end
    for (int i = 0; i < $bits(ring_in_valid); i += 8) begin
      ring_in_valid[i +: 8] = 8'($urandom);
    end
    apb_psel = 1'($urandom);
    apb_penable = 1'($urandom);
    apb_pwrite = 1'($urandom);
    apb_paddr = SLICE_ADDR_BITS'($urandom);
    apb_pwdata = $urandom;
  endtask

  int patterns = 32;
  int seed = 1;

  initial begin
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains(SCAN_CHAINS);

    // controller idle from scan_mode, with both clocks running
    xclk_running = 1'b1;
    scan_mode = 1'b1;
    repeat (10) @(posedge tclk);
    xclk_running = 1'b0;

    run_patterns(patterns);

    report_checks(patterns);
    $display("CAPTURE chains %0d, longest %0d, %0d patterns, seed %0d", chain_count, longest, patterns, seed);
    if (errors == 0 && capture_checks > 0) begin
      $display("%s PASS", MESSAGE_PREFIX);
    end else begin
      $display("%s FAIL", MESSAGE_PREFIX);
      $error("%0d capture errors", errors);
    end
    $finish;
  end

  // a run that stalls fails
  initial begin
    #(2ms);
    $display("%s FAIL", MESSAGE_PREFIX);
    $fatal(1, "the run did not end within 2 ms");
  end

endmodule
