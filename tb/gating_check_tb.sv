package gating_check_pkg;

  localparam int IDLE = 0;
  localparam int EXCHANGE = 1;
  localparam int COMPUTE = 2;
  localparam int LANES = 3;

  int window = IDLE;
  string gate_names [$];
  int exchange_edges [$];
  int compute_edges [$];
  int lane_edges [$];

  function automatic int enlist(string name);
    gate_names.push_back(name);
    exchange_edges.push_back(0);
    compute_edges.push_back(0);
    lane_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic void count(int index);
    if (window == EXCHANGE)
      exchange_edges[index]++;
    else if (window == COMPUTE)
      compute_edges[index]++;
    else if (window == LANES)
      lane_edges[index]++;
  endfunction

  function automatic bit contains(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // ring, turn, injection, select and receive gates
  function automatic bit watched(string name);
    string units [5] = '{".u_ring.", ".u_injection.", ".u_crossbar.", ".u_select.", ".u_turn_"};
    foreach (units[u])
      if (contains(name, units[u]))
        return 1'b1;
    return 1'b0;
  endfunction

  // injection and receive data gates, which also follow their lane enable
  function automatic bit lane_gated(string name);
    return (contains(name, ".u_injection.g_tile[") || contains(name, ".u_crossbar.g_tile[")) &&
           contains(name, ".u_data_gate.");
  endfunction

endpackage

module gate_edge_counter (
  input logic gated_clock
);

  int index;

  initial index = gating_check_pkg::enlist($sformatf("%m"));

  always @(posedge gated_clock)
    gating_check_pkg::count(index);

endmodule

bind clock_gate gate_edge_counter u_edge_counter (.gated_clock(gated_clock));

module gating_check_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import exchange_pkg::*;
  import gating_check_pkg::*;

  localparam int TILES = COLUMN_TILES;
  localparam real XCLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 10.0;
  localparam int WINDOW_CYCLES = 400;
  localparam int LANE_WINDOW_CYCLES = 100;
  localparam bit [7:0] LANE_PATTERN = 8'h5a;

  // the specified drain window, typed in so that a wrong package value is caught
  localparam int DRAIN_WINDOW = 12;

  logic xclk = 1'b0;
  logic pclk = 1'b0;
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
    .tclk(1'b0),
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

  // changing tile inputs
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

  // apb writes
  task automatic apb_write(int address, int data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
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

  task automatic exchange_window(int cycles);
    xwait(4);
    @(negedge xclk);
    exchange_en = 1'b1;
    xwait(cycles);
    @(negedge xclk);
    exchange_en = 1'b0;
    xwait(DRAIN_WINDOW + 20);
  endtask

  int watched_gates = 0;
  int miscounted = 0;
  int toggling = 0;
  int expected_lane_edges;

  initial begin
    xwait(80);
    @(negedge xclk);
    presetn = 1'b1;
    xrst_n = 1'b1;
    xwait(80);

    // exchange phase and drain window
    traffic = 1'b1;
    xwait(20);
    window = EXCHANGE;
    exchange_window(WINDOW_CYCLES);
    window = IDLE;

    // two exchange phases with complementary lane enables, odd slices inverted, so that
    // every lane of every slice is disabled in one of them
    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < SLICES; j++)
        apb_write(j << 8 | 8'h04, (pass + j) % 2 == 0 ? LANE_PATTERN : ~LANE_PATTERN);
      xwait(10);
      window = LANES;
      exchange_window(LANE_WINDOW_CYCLES);
      window = IDLE;
    end
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, 32'hff);
    xwait(10);

    // compute phase
    window = COMPUTE;
    fork
      xwait(WINDOW_CYCLES);
      for (int j = 0; j < SLICES; j++) begin
        apb_write(j << 8 | 8'h04, 32'h5a);
        apb_write(j << 8 | 8'h04, 32'hff);
      end
    join
    window = IDLE;

    foreach (gate_names[i]) begin
      if (!watched(gate_names[i]))
        continue;
      watched_gates++;
      if (exchange_edges[i] != WINDOW_CYCLES + DRAIN_WINDOW) begin
        miscounted++;
        $display("GATING FAIL %s pulsed %0d times for a phase of %0d cycles, expected %0d", gate_names[i],
                 exchange_edges[i], WINDOW_CYCLES, WINDOW_CYCLES + DRAIN_WINDOW);
      end
      expected_lane_edges = (lane_gated(gate_names[i]) ? 1 : 2) * (LANE_WINDOW_CYCLES + DRAIN_WINDOW);
      if (lane_edges[i] != expected_lane_edges) begin
        miscounted++;
        $display("GATING FAIL %s pulsed %0d times in two phases of %0d cycles with lanes disabled in one, expected %0d",
                 gate_names[i], lane_edges[i], LANE_WINDOW_CYCLES, expected_lane_edges);
      end
      if (compute_edges[i] != 0) begin
        toggling++;
        $display("GATING FAIL %s toggled %0d times in the compute phase", gate_names[i], compute_edges[i]);
      end
    end
    $display("gating check: %0d gates watched, %0d with a wrong count in an exchange phase, %0d toggling in the compute phase",
             watched_gates, miscounted, toggling);
    if (watched_gates == 0 || miscounted != 0 || toggling != 0) begin
      $display("GATING FAIL");
      $error("clock gating check failed");
    end else begin
      $display("GATING PASS");
    end
    $finish;
  end

endmodule
