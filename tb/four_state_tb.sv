module four_state_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import exchange_pkg::*;

  localparam int TILES = COLUMN_TILES;
  localparam real XCLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCLK_PERIOD = 2.5;
  localparam int SHOWN_FAILURES = 20;

  logic xclk = 1'b0;
  logic pclk = 1'b0;
  logic tclk = 1'b0;
  logic xrst_n = 1'b0;
  logic presetn = 1'b0;
  logic exchange_en = 1'b0;
  logic [TILES*DATA_BITS-1:0] tile_tx_data = '0;
  logic [TILES-1:0] tile_tx_valid = '0;
  logic [TILES*SELECT_BITS-1:0] tile_rx_sel = '0;
  wire [TILES*DATA_BITS-1:0] tile_rx_data;
  wire [TILES-1:0] tile_rx_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [APB_ADDR_BITS-1:0] apb_paddr = '0;
  logic [APB_DATA_BITS-1:0] apb_pwdata = '0;
  wire [APB_DATA_BITS-1:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SPINE_SCAN_CHAINS-1:0] scan_out;
  wire shift_clk_out;

  exchange_spine dut (
    .xclk(xclk),
    .xrst_n(xrst_n),
    .pclk(pclk),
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
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .shift_clk_out(shift_clk_out)
  );

  // clocks, with pclk and tclk edges off the xclk grid
  always #(XCLK_PERIOD / 2.0) xclk = ~xclk;

  initial begin
    #3.3337;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #1.1113;
    forever begin
      tclk = 1'b1;
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      #(TCLK_PERIOD / 2.0);
    end
  end

  // checks after reset
  bit judging = 1'b0;
  int unknown_count = 0;
  longint checks = 0;

  function automatic void unknown(string what);
    unknown_count++;
    if (unknown_count <= SHOWN_FAILURES)
      $display("FOUR-STATE FAIL %s is unknown at %0.3f ns", what, $realtime);
  endfunction

  always @(negedge xclk) begin
    if (judging) begin
      checks++;
      if ($isunknown(tile_rx_valid))
        unknown($sformatf("tile_rx_valid (%b)", tile_rx_valid));
      if ($isunknown(scan_out))
        unknown("scan_out");
      if ($isunknown(shift_clk_out))
        unknown("shift_clk_out");
    end
  end

  always @(negedge pclk) begin
    if (judging) begin
      checks++;
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
      if ($isunknown(apb_prdata))
        unknown($sformatf("apb_prdata (%h)", apb_prdata));
    end
  end

  // tile traffic
  bit traffic = 1'b0;

  always @(negedge xclk) begin
    if (traffic) begin
      for (int k = 0; k < TILES; k++) begin
        tile_tx_data[k * DATA_BITS +: DATA_BITS] = $urandom;
        tile_rx_sel[k * SELECT_BITS +: SELECT_BITS] = SELECT_BITS'($urandom);
      end
      tile_tx_valid = {$urandom, $urandom};
    end
  end

  // apb transfers
  task automatic apb_transfer(bit write, int address, int data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = APB_ADDR_BITS'(address);
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1)
      @(negedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic xwait(int cycles);
    repeat (cycles) @(posedge xclk);
  endtask

  task automatic register_sweep();
    for (int j = 0; j < 16; j++) begin
      apb_transfer(1'b0, j << 8 | 8'h00, 0);
      apb_transfer(1'b0, j << 8 | 8'h04, 0);
      apb_transfer(1'b0, j << 8 | 8'h08, 0);
    end
  endtask

  initial begin
    // both resets for the specified four cycles of each clock and more
    repeat (8) @(posedge pclk);
    @(negedge xclk);
    presetn = 1'b1;
    xrst_n = 1'b1;
    judging = 1'b1;
    xwait(20);

    // exchange phase, drain window and compute phase
    traffic = 1'b1;
    @(negedge xclk);
    exchange_en = 1'b1;
    xwait(200);
    @(negedge xclk);
    exchange_en = 1'b0;
    xwait(40);
    register_sweep();

    // lanes disabled in the phase, and their errors read
    @(negedge xclk);
    exchange_en = 1'b1;
    for (int j = 0; j < SLICES; j++)
      apb_transfer(1'b1, j << 8 | 8'h04, 32'h5a);
    xwait(100);
    register_sweep();
    for (int j = 0; j < SLICES; j++)
      apb_transfer(1'b1, j << 8 | 8'h08, 32'hff);

    // each reset alone in mid-traffic
    @(negedge xclk);
    xrst_n = 1'b0;
    xwait(30);
    @(negedge xclk);
    xrst_n = 1'b1;
    xwait(100);
    @(negedge xclk);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge xclk);
    presetn = 1'b1;
    register_sweep();
    @(negedge xclk);
    exchange_en = 1'b0;
    xwait(60);

    $display("four-state check: %0d samples, %0d unknown outputs", checks, unknown_count);
    if (checks == 0 || unknown_count != 0) begin
      $display("FOUR-STATE FAIL");
      $error("four-state check failed");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
