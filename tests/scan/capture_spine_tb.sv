`timescale 1ns/1ps

module capture_spine_tb;
  import exchange_pkg::*;

  localparam real TCLK_PERIOD = 2.5;
  localparam real XCLK_PERIOD = 0.909;
  localparam int SCAN_CHAINS = SPINE_SCAN_CHAINS;
  localparam string MESSAGE_PREFIX = "SPINE SCAN CAPTURE";
  localparam string CAPTURE_CLOCK_PLACE = "the xclk port of slice 0";

  // tester side
  logic tclk = 1'b0;
  logic xclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  bit   xclk_running = 1'b0;

  // inputs held through each capture, the same at the netlist and the reference
  logic                                xrst_n = 1'b0;
  logic                                presetn = 1'b0;
  logic                                exchange_en = 1'b0;
  logic [COLUMN_TILES*DATA_BITS-1:0]   tile_tx_data = '0;
  logic [COLUMN_TILES-1:0]             tile_tx_valid = '0;
  logic [COLUMN_TILES*SELECT_BITS-1:0] tile_rx_sel = '0;
  logic                                apb_psel = 1'b0;
  logic                                apb_penable = 1'b0;
  logic                                apb_pwrite = 1'b0;
  logic [APB_ADDR_BITS-1:0]            apb_paddr = '0;
  logic [APB_DATA_BITS-1:0]            apb_pwdata = '0;

  // netlist ports
  logic [SCAN_CHAINS-1:0]             scan_in = '0;
  wire  [SCAN_CHAINS-1:0]             scan_out;
  wire                                shift_clk_out;
  wire  [COLUMN_TILES*DATA_BITS-1:0]  tile_rx_data;
  wire  [COLUMN_TILES-1:0]            tile_rx_valid;
  wire  [APB_DATA_BITS-1:0]           apb_prdata;
  wire                                apb_pready;
  wire                                apb_pslverr;

  always #(TCLK_PERIOD / 2) tclk = !tclk;

  always #(XCLK_PERIOD / 2) begin
    if (xclk_running || xclk) begin
      xclk = !xclk;
    end
  end

  // pclk is held low by the tester in every test mode
  exchange_spine_netlist dut (
    .xclk(xclk),
    .xrst_n(xrst_n),
    .pclk(1'b0),
    .presetn(presetn),
    .tclk(tclk),
    .exchange_en(exchange_en),
    .tile_tx_data(tile_tx_data),
    .tile_tx_valid(tile_tx_valid),
    .tile_rx_sel(tile_rx_sel),
    .tile_rx_data(tile_rx_data),
    .tile_rx_valid(tile_rx_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shift_clk_out(shift_clk_out)
  );

  // phases and xclk where they enter slice 0, and the top's internal scan enable
  wire [SHIFT_PHASES-1:0] shift_clock = {dut.u_slice_0.shift_clk3, dut.u_slice_0.shift_clk2,
                                         dut.u_slice_0.shift_clk1, dut.u_slice_0.shift_clk0};
  wire exchange_clock = dut.u_slice_0.xclk;
  wire scan_enable = dut.\u_control_mux.u_and_or .B2;

  // the RTL, its controller's outputs forced to the bench's clocks
  logic                    reference_xclk = 1'b0;
  logic [SHIFT_PHASES-1:0] reference_shift_clock = '0;
  logic                    reference_scan_enable = 1'b0;

  wire [SCAN_CHAINS-1:0]            reference_scan_out;
  wire                              reference_shift_out;
  wire [COLUMN_TILES*DATA_BITS-1:0] reference_rx_data;
  wire [COLUMN_TILES-1:0]           reference_rx_valid;
  wire [APB_DATA_BITS-1:0]          reference_prdata;
  wire                              reference_pready;
  wire                              reference_pslverr;

  exchange_spine reference (
    .xclk(1'b0),
    .xrst_n(xrst_n),
    .pclk(1'b0),
    .presetn(presetn),
    .tclk(1'b0),
    .exchange_en(exchange_en),
    .tile_tx_data(tile_tx_data),
    .tile_tx_valid(tile_tx_valid),
    .tile_rx_sel(tile_rx_sel),
    .tile_rx_data(reference_rx_data),
    .tile_rx_valid(reference_rx_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(reference_prdata),
    .apb_pready(reference_pready),
    .apb_pslverr(reference_pslverr),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(reference_scan_out),
    .shift_clk_out(reference_shift_out)
  );

  initial begin
    force reference.exchange_clock = reference_xclk;
    force reference.shift_clock = reference_shift_clock;
    force reference.scan_enable = reference_scan_enable;
  end

  `include "capture_model.svh"

  // xrst_n and presetn reach the top's reset synchronizers, which act at once, and the
  // reference's take the same capture pulses as the netlist's
  task automatic draw_inputs();
    xrst_n = ($urandom % 4) != 0;
    presetn = ($urandom % 4) != 0;
    exchange_en = 1'($urandom);
    for (int i = 0; i < $bits(tile_tx_data); i += 32) begin
      tile_tx_data[i +: 32] = $urandom;
    end
    for (int i = 0; i < $bits(tile_tx_valid); i += 32) begin
      tile_tx_valid[i +: 32] = $urandom;
    end
    for (int i = 0; i < $bits(tile_rx_sel); i += 32) begin
      tile_rx_sel[i +: 32] = $urandom;
    end
    apb_psel = 1'($urandom);
    apb_penable = 1'($urandom);
    apb_pwrite = 1'($urandom);
    apb_paddr = APB_ADDR_BITS'($urandom);
    apb_pwdata = $urandom;
  endtask

  int patterns = 32;
  int seed = 1;

  initial begin
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains(SCAN_CHAINS);

    // controller idle from scan_mode, with both clocks running and both reset
    // synchronizers held in reset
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
    #(5ms);
    $display("%s FAIL", MESSAGE_PREFIX);
    $fatal(1, "the run did not end within 5 ms");
  end

endmodule
