`timescale 1ns/1ps

module scan_shift_tb;
  import exchange_pkg::*;

  localparam real TCLK_PERIOD = 2.5;
  localparam real XCLK_PERIOD = 0.909;
  localparam int MAX_FRAMES = 1024;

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

  // slice ports
  logic [SLICE_SCAN_CHAINS-1:0]           scan_in = '0;
  wire  [SLICE_SCAN_CHAINS-1:0]           scan_out;
  wire  [APB_DATA_BITS-1:0]               apb_prdata;
  wire                                    apb_pready;
  wire  [TILES_PER_SLICE*DATA_BITS-1:0]   tile_rx_data;
  wire  [TILES_PER_SLICE-1:0]             tile_rx_valid;
  wire  [RING_BUSES*DATA_BITS-1:0]        ring_out_data;
  wire  [RING_BUSES-1:0]                  ring_out_valid;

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
  exchange_slice dut (
    .xclk(exchange_clock),
    .xrst_n(1'b1),
    .pclk(1'b0),
    .presetn(1'b1),
    .shift_clk0(shift_clock[0]),
    .shift_clk1(shift_clock[1]),
    .shift_clk2(shift_clock[2]),
    .shift_clk3(shift_clock[3]),
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .exchange_en(1'b0),
    .slice_id(3'd0),
    .tile_tx_data('0),
    .tile_tx_valid('0),
    .tile_rx_sel('0),
    .tile_rx_data(tile_rx_data),
    .tile_rx_valid(tile_rx_valid),
    .ring_in_data('0),
    .ring_in_valid('0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready)
  );

  // chain table from the stitching record
  int chain_phase [SLICE_SCAN_CHAINS];
  int chain_length [SLICE_SCAN_CHAINS];
  int chain_inverted [SLICE_SCAN_CHAINS];
  int longest = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("SCAN ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic read_chains();
    string path;
    int file;
    int index;
    int phase;
    int length;
    int inverted;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d %d", index, phase, length, inverted) == 4) begin
      if (index < 0 || index >= SLICE_SCAN_CHAINS) begin
        $fatal(1, "chain %0d in %s is outside the slice's %0d chains", index, path, SLICE_SCAN_CHAINS);
      end
      chain_phase[index] = phase;
      chain_length[index] = length;
      chain_inverted[index] = inverted;
      if (inverted != length % 2) begin
        fail($sformatf("chain %0d of %0d SDFH flops is recorded with inversion %0d", index, length, inverted));
      end
      if (length > longest) begin
        longest = length;
      end
      seen++;
    end
    $fclose(file);
    if (seen != SLICE_SCAN_CHAINS) begin
      $fatal(1, "%s lists %0d chains, the slice has %0d", path, seen, SLICE_SCAN_CHAINS);
    end
  endtask

  // edges at the group clocks, after the clock muxes
  wire [SHIFT_PHASES:0] group_clock = {
    dut.\u_clocking.u_pclk_mux.u_and_or .Y,
    dut.\u_clocking.u_group_mux_3.u_and_or .Y,
    dut.\u_clocking.u_group_mux_2.u_and_or .Y,
    dut.\u_clocking.u_group_mux_1.u_and_or .Y,
    dut.\u_clocking.u_group_mux_0.u_and_or .Y
  };
  int edges [SHIFT_PHASES+1];

  for (genvar k = 0; k <= SHIFT_PHASES; k++) begin : g_count
    always @(posedge group_clock[k]) begin
      edges[k]++;
    end
  end

  // the muxes may only switch while both of their clocks are low
  always @(scan_enable) begin
    if (scan_mode && (shift_clock !== '0 || exchange_clock !== 1'b0)) begin
      fail($sformatf("scan enable changes with shift clocks %b and xclk %b", shift_clock, exchange_clock));
    end
  end

  // A chain's output may change only at its own phase, and after each frame it must
  // show the bit that entered length - 1 frames earlier, inverted once per flop.
  bit stream_in [SLICE_SCAN_CHAINS][MAX_FRAMES];
  int frame = 0;
  bit judging = 1'b0;
  int checks = 0;

  logic [SLICE_SCAN_CHAINS-1:0] last_out;

  for (genvar k = 0; k < SHIFT_PHASES; k++) begin : g_phase
    always @(negedge shift_clock[k]) begin
      for (int i = 0; i < SLICE_SCAN_CHAINS; i++) begin
        if (judging && scan_out[i] !== last_out[i] && chain_phase[i] != k) begin
          fail($sformatf("scan_out[%0d] of a phase %0d chain changed at phase %0d", i, chain_phase[i], k));
        end
      end
      last_out = scan_out;
    end
  end

  always @(negedge shift_clock[SHIFT_PHASES-1]) begin
    for (int i = 0; i < SLICE_SCAN_CHAINS; i++) begin
      automatic int entered = frame - chain_length[i] + 1;
      if (judging && entered >= 0) begin
        automatic bit expected = stream_in[i][entered] ^ chain_inverted[i][0];
        checks++;
        if (scan_out[i] !== expected) begin
          fail($sformatf("scan_out[%0d] after frame %0d is %b, the bit of frame %0d gives %b",
                         i, frame, scan_out[i], entered, expected));
        end
      end
    end
    frame++;
    for (int i = 0; i < SLICE_SCAN_CHAINS; i++) begin
      stream_in[i][frame] = 1'($urandom);
      scan_in[i] = stream_in[i][frame];
    end
  end

  // one shift window of exactly the given number of frames
  task automatic shift(int frames);
    int started = 0;
    @(negedge tclk);
    scan_en = 1'b1;
    while (started < frames) begin
      @(posedge shift_clock[0]);
      started++;
    end
    @(negedge tclk);
    scan_en = 1'b0;
    wait (scan_enable === 1'b0);
    repeat (4) @(posedge tclk);
  endtask

  task automatic expect_edges(string step, int shift_edges, int capture_edges);
    for (int k = 0; k < SHIFT_PHASES; k++) begin
      if (edges[k] != shift_edges + capture_edges) begin
        fail($sformatf("%s: group clock %0d had %0d rising edges, expected %0d", step, k, edges[k],
                       shift_edges + capture_edges));
      end
    end
    if (edges[SHIFT_PHASES] != shift_edges) begin
      fail($sformatf("%s: the pclk group had %0d rising edges, expected %0d", step, edges[SHIFT_PHASES],
                     shift_edges));
    end
    $display("%s: group clock edges %0d %0d %0d %0d, pclk group %0d", step, edges[0], edges[1], edges[2],
             edges[3], edges[SHIFT_PHASES]);
    for (int k = 0; k <= SHIFT_PHASES; k++) begin
      edges[k] = 0;
    end
  endtask

  int patterns = 3;
  int seed = 1;

  initial begin
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();
    if ((patterns + 3) * longest >= MAX_FRAMES) begin
      $fatal(1, "%0d patterns of %0d frames do not fit the bench's stream", patterns, longest);
    end

    // controller idle from scan_mode, with both clocks running
    xclk_running = 1'b1;
    scan_mode = 1'b1;
    repeat (10) @(posedge tclk);
    xclk_running = 1'b0;
    for (int k = 0; k <= SHIFT_PHASES; k++) begin
      edges[k] = 0;
    end
    frame = 0;
    for (int i = 0; i < SLICE_SCAN_CHAINS; i++) begin
      stream_in[i][0] = 1'($urandom);
      scan_in[i] = stream_in[i][0];
    end

    // load, hold with xclk stopped, unload while the next pattern loads
    last_out = scan_out;
    judging = 1'b1;
    for (int p = 0; p <= patterns; p++) begin
      shift(longest);
      expect_edges($sformatf("shift window %0d", p), longest, 0);
    end
    judging = 1'b0;

    // Capture between two windows: exactly two xclk pulses at each group clock, and
    // no edge from any change of scan enable. xclk runs through the first window,
    // since the controller releases its pulses only after it has seen scan enable
    // rise and fall.
    xclk_running = 1'b1;
    shift(longest);
    repeat (40) @(posedge xclk);
    xclk_running = 1'b0;
    shift(longest);
    expect_edges("shift, capture, shift", 2 * longest, 2);

    $display("chains: %0d, longest %0d, %0d frames, %0d bit checks", SLICE_SCAN_CHAINS, longest, frame, checks);
    if (errors == 0 && checks > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan errors", errors);
    end
    $finish;
  end

endmodule
