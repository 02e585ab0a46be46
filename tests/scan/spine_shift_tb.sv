`timescale 1ns/1ps

// Probes of one slice instance: the clocks and scan enable at its ports, and its group
// clocks behind the clock muxes. Each netlist is flat, so a path below a slice or the top
// is one escaped name there, where the RTL keeps the hierarchy.
`ifdef SPINE_RTL
`define SLICE_GROUP_CLOCKS(name) {dut.name.u_clocking.u_pclk_mux.u_and_or.Y, \
                                  dut.name.u_clocking.u_group_mux_3.u_and_or.Y, \
                                  dut.name.u_clocking.u_group_mux_2.u_and_or.Y, \
                                  dut.name.u_clocking.u_group_mux_1.u_and_or.Y, \
                                  dut.name.u_clocking.u_group_mux_0.u_and_or.Y}
`else
`define SLICE_GROUP_CLOCKS(name) {dut.name.\u_clocking.u_pclk_mux.u_and_or .Y, \
                                  dut.name.\u_clocking.u_group_mux_3.u_and_or .Y, \
                                  dut.name.\u_clocking.u_group_mux_2.u_and_or .Y, \
                                  dut.name.\u_clocking.u_group_mux_1.u_and_or .Y, \
                                  dut.name.\u_clocking.u_group_mux_0.u_and_or .Y}
`endif

`define SLICE_PROBES(index, name) \
  assign slice_scan_enable[index] = dut.name.scan_en; \
  assign slice_xclk[index] = dut.name.xclk; \
  assign slice_shift_clock[index] = {dut.name.shift_clk3, dut.name.shift_clk2, dut.name.shift_clk1, \
                                     dut.name.shift_clk0}; \
  assign slice_group_clock[index] = `SLICE_GROUP_CLOCKS(name);

module spine_shift_tb;
  import exchange_pkg::*;

  localparam real TCLK_PERIOD = 2.5;
  localparam real XCLK_PERIOD = 0.909;
  localparam real FRAME_PERIOD = SHIFT_PHASES * TCLK_PERIOD;
  localparam int MAX_FRAMES = 4096;
  localparam int TURN_BANKS = 2;
`ifdef SPINE_RTL
  localparam bit CHAINS_STITCHED = 1'b0;
`else
  localparam bit CHAINS_STITCHED = 1'b1;
`endif

  // tester side
  logic tclk = 1'b0;
  logic xclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  bit   xclk_running = 1'b0;

  // spine ports
  logic [SPINE_SCAN_CHAINS-1:0]         scan_in = '0;
  wire  [SPINE_SCAN_CHAINS-1:0]         scan_out;
  wire                                  shift_clk_out;
  wire  [COLUMN_TILES*DATA_BITS-1:0]    tile_rx_data;
  wire  [COLUMN_TILES-1:0]              tile_rx_valid;
  wire  [APB_DATA_BITS-1:0]             apb_prdata;
  wire                                  apb_pready;
  wire                                  apb_pslverr;

  always #(TCLK_PERIOD / 2) tclk = !tclk;

  always #(XCLK_PERIOD / 2) begin
    if (xclk_running || xclk) begin
      xclk = !xclk;
    end
  end

  // pclk is held low by the tester in every test mode
  exchange_spine dut (
    .xclk(xclk),
    .xrst_n(1'b1),
    .pclk(1'b0),
    .presetn(1'b1),
    .tclk(tclk),
    .exchange_en(1'b0),
    .tile_tx_data('0),
    .tile_tx_valid('0),
    .tile_rx_sel('0),
    .tile_rx_data(tile_rx_data),
    .tile_rx_valid(tile_rx_valid),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shift_clk_out(shift_clk_out)
  );

  // controller outputs and the top's own clock muxes
`ifdef SPINE_RTL
  wire [SHIFT_PHASES-1:0] shift_clock = {
    dut.u_scan_clock_controller.u_phase_gate_3.u_cell.GCLK,
    dut.u_scan_clock_controller.u_phase_gate_2.u_cell.GCLK,
    dut.u_scan_clock_controller.u_phase_gate_1.u_cell.GCLK,
    dut.u_scan_clock_controller.u_phase_gate_0.u_cell.GCLK
  };
  wire exchange_clock = dut.u_scan_clock_controller.u_xclk_mux.u_and_or.Y;
  wire scan_enable = dut.u_control_mux.u_and_or.B2;
  wire control_clock = dut.u_control_mux.u_and_or.Y;
  wire apb_clock = dut.u_pclk_mux.u_and_or.Y;
`else
  wire [SHIFT_PHASES-1:0] shift_clock = {
    dut.\u_scan_clock_controller.u_phase_gate_3.u_cell .GCLK,
    dut.\u_scan_clock_controller.u_phase_gate_2.u_cell .GCLK,
    dut.\u_scan_clock_controller.u_phase_gate_1.u_cell .GCLK,
    dut.\u_scan_clock_controller.u_phase_gate_0.u_cell .GCLK
  };
  wire exchange_clock = dut.\u_scan_clock_controller.u_xclk_mux.u_and_or .Y;
  wire scan_enable = dut.\u_control_mux.u_and_or .B2;
  wire control_clock = dut.\u_control_mux.u_and_or .Y;
  wire apb_clock = dut.\u_pclk_mux.u_and_or .Y;
`endif

  // slices
  logic [SLICES-1:0]                   slice_scan_enable;
  logic [SLICES-1:0]                   slice_xclk;
  logic [SLICES-1:0][SHIFT_PHASES-1:0] slice_shift_clock;
  logic [SLICES-1:0][SHIFT_PHASES:0]   slice_group_clock;

  `SLICE_PROBES(0, u_slice_0)
  `SLICE_PROBES(1, u_slice_1)
  `SLICE_PROBES(2, u_slice_2)
  `SLICE_PROBES(3, u_slice_3)
  `SLICE_PROBES(4, u_slice_4)
  `SLICE_PROBES(5, u_slice_5)
  `SLICE_PROBES(6, u_slice_6)
  `SLICE_PROBES(7, u_slice_7)

  // turn banks, top and bottom
  logic [TURN_BANKS-1:0][SHIFT_PHASES-1:0] turn_group_clock;

`ifdef SPINE_RTL
  assign turn_group_clock[0] = {
    dut.u_turn_top.u_group_mux_3.u_and_or.Y,
    dut.u_turn_top.u_group_mux_2.u_and_or.Y,
    dut.u_turn_top.u_group_mux_1.u_and_or.Y,
    dut.u_turn_top.u_group_mux_0.u_and_or.Y
  };
  assign turn_group_clock[1] = {
    dut.u_turn_bottom.u_group_mux_3.u_and_or.Y,
    dut.u_turn_bottom.u_group_mux_2.u_and_or.Y,
    dut.u_turn_bottom.u_group_mux_1.u_and_or.Y,
    dut.u_turn_bottom.u_group_mux_0.u_and_or.Y
  };
`else
  assign turn_group_clock[0] = {
    dut.\u_turn_top.u_group_mux_3.u_and_or .Y,
    dut.\u_turn_top.u_group_mux_2.u_and_or .Y,
    dut.\u_turn_top.u_group_mux_1.u_and_or .Y,
    dut.\u_turn_top.u_group_mux_0.u_and_or .Y
  };
  assign turn_group_clock[1] = {
    dut.\u_turn_bottom.u_group_mux_3.u_and_or .Y,
    dut.\u_turn_bottom.u_group_mux_2.u_and_or .Y,
    dut.\u_turn_bottom.u_group_mux_1.u_and_or .Y,
    dut.\u_turn_bottom.u_group_mux_0.u_and_or .Y
  };
`endif

  // chain table of the spine
  int chain_phase [SPINE_SCAN_CHAINS];
  int chain_length [SPINE_SCAN_CHAINS];
  int chain_inverted [SPINE_SCAN_CHAINS];
  int longest = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("SPINE SCAN ERROR %0t: %s", $time, message);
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
      if (index < 0 || index >= SPINE_SCAN_CHAINS) begin
        $fatal(1, "chain %0d in %s is outside the spine's %0d chains", index, path, SPINE_SCAN_CHAINS);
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
    if (seen != SPINE_SCAN_CHAINS) begin
      $fatal(1, "%s lists %0d chains, the spine has %0d", path, seen, SPINE_SCAN_CHAINS);
    end
  endtask

  // rising edges at every group clock, at the slices' xclk ports and at the controller
  int slice_edges [SLICES][SHIFT_PHASES+1];
  int slice_xclk_edges [SLICES];
  int turn_edges [TURN_BANKS][SHIFT_PHASES];
  int control_edges = 0;
  int apb_edges = 0;
  int exchange_edges = 0;
  int shift_out_edges = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_count
    for (genvar k = 0; k <= SHIFT_PHASES; k++) begin : g_group
      always @(posedge slice_group_clock[s][k]) begin
        slice_edges[s][k]++;
      end
    end
    always @(posedge slice_xclk[s]) begin
      slice_xclk_edges[s]++;
    end
  end

  for (genvar b = 0; b < TURN_BANKS; b++) begin : g_turn_count
    for (genvar k = 0; k < SHIFT_PHASES; k++) begin : g_group
      always @(posedge turn_group_clock[b][k]) begin
        turn_edges[b][k]++;
      end
    end
  end

  always @(posedge control_clock) begin
    control_edges++;
  end

  always @(posedge apb_clock) begin
    apb_edges++;
  end

  always @(posedge exchange_clock) begin
    exchange_edges++;
  end

  always @(posedge shift_clk_out) begin
    shift_out_edges++;
  end

  // the muxes may only switch while both of their clocks are low
  always @(scan_enable) begin
    if (scan_mode && (shift_clock !== '0 || exchange_clock !== 1'b0)) begin
      fail($sformatf("scan enable changes at the controller with shift clocks %b and xclk %b", shift_clock,
                     exchange_clock));
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_mode
    always @(slice_scan_enable[s]) begin
      if (scan_mode && (slice_shift_clock[s] !== '0 || slice_xclk[s] !== 1'b0)) begin
        fail($sformatf("scan enable changes at slice %0d with shift clocks %b and xclk %b", s,
                       slice_shift_clock[s], slice_xclk[s]));
      end
    end
  end

  // The flow's constraints time the scan_en port into the scan enable pins as a multicycle
  // path of three tclk periods from the launching rise, and the port changes half a period
  // after that rise. After a rise of the port reaches the internal enable, no phase may
  // therefore rise for two and a half periods, at the controller or at any slice.
  localparam int SCAN_EN_MULTICYCLE = 3;
  localparam real SCAN_EN_INPUT_DELAY = TCLK_PERIOD / 2;
  localparam real SCAN_EN_SPACING = SCAN_EN_MULTICYCLE * TCLK_PERIOD - SCAN_EN_INPUT_DELAY;
  localparam real TIME_STEP = 0.001;

  realtime port_rise = 0;
  realtime closest_phase = 0;
  realtime last_phase_fall = 0;
  realtime shortest_tail = 0;
  int last_phase = -1;
  int enable_rises = 0;
  int spacing_checks = 0;
  int frame_ends = 0;
  int frame_phases [SHIFT_PHASES];
  bit [SLICES:0] phase_awaited = '0;

  task automatic check_spacing(int point, int phase);
    realtime spacing = $realtime - port_rise;
    string place = point == SLICES ? "the controller" : $sformatf("slice %0d", point);
    if (!phase_awaited[point]) begin
      return;
    end
    phase_awaited[point] = 1'b0;
    spacing_checks++;
    if (spacing_checks == 1 || spacing < closest_phase) begin
      closest_phase = spacing;
    end
    if (spacing < SCAN_EN_SPACING - TIME_STEP) begin
      fail($sformatf("phase %0d rises at %s %0.3f ns after the scan_en port, less than %0.3f ns", phase, place,
                     spacing, SCAN_EN_SPACING));
    end
  endtask

  always @(posedge scan_en) begin
    port_rise = $realtime;
  end

  // judged once the controller has left its unknown start under scan_mode
  bit controller_idle = 1'b0;

  always @(scan_enable) begin
    if (controller_idle && scan_enable === 1'b1) begin
      enable_rises++;
      if (scan_en !== 1'b1 || $realtime != port_rise) begin
        fail("the internal scan enable rises without a rise of the scan_en port");
      end
      phase_awaited = '1;
      frame_phases = '{default: 0};
    end else if (controller_idle && scan_enable !== 1'b0) begin
      fail($sformatf("the internal scan enable is %b", scan_enable));
    end
  end

  for (genvar k = 0; k < SHIFT_PHASES; k++) begin : g_spacing
    always @(posedge shift_clock[k]) begin
      check_spacing(SLICES, k);
      frame_phases[k]++;
    end

    always @(negedge shift_clock[k]) begin
      last_phase_fall = $realtime;
      last_phase = k;
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always @(posedge slice_shift_clock[s][k]) begin
        check_spacing(s, k);
      end
    end
  end

  // At the end of shifting the port's fall must not reach the enable, which the hold
  // register keeps high until a tclk period after the frame's last phase has fallen.
  always @(negedge scan_en) begin
    if (controller_idle) begin
      #(TCLK_PERIOD / 8);
      if (scan_enable !== 1'b1 || slice_scan_enable !== '1) begin
        fail($sformatf("the fall of the scan_en port reaches the scan enable, %b at the controller, %b at the slices",
                       scan_enable, slice_scan_enable));
      end
    end
  end

  always @(negedge scan_enable) begin
    if (controller_idle) begin
      automatic realtime tail = $realtime - last_phase_fall;
      automatic bit whole = frame_phases[0] > 0;
      for (int k = 1; k < SHIFT_PHASES; k++) begin
        whole &= frame_phases[k] == frame_phases[0];
      end
      frame_ends++;
      if (frame_ends == 1 || tail < shortest_tail) begin
        shortest_tail = tail;
      end
      if (!whole) begin
        fail($sformatf("scan enable falls after phase pulses %0d/%0d/%0d/%0d, not whole frames", frame_phases[0],
                       frame_phases[1], frame_phases[2], frame_phases[3]));
      end
      if (last_phase != SHIFT_PHASES - 1) begin
        fail($sformatf("scan enable falls after phase %0d, not after the frame's last phase", last_phase));
      end
      if (tail < TCLK_PERIOD - TIME_STEP) begin
        fail($sformatf("scan enable falls %0.3f ns after the last phase, less than a tclk period", tail));
      end
    end
  end

  // A chain's output may change only at its own phase, and after each frame it must
  // show the bit that entered length - 1 frames earlier, inverted once per flop. Bits
  // that entered before the last capture are not known.
  bit stream_in [SPINE_SCAN_CHAINS][MAX_FRAMES];
  int frame = 0;
  int known_from = 0;
  bit judging = 1'b0;
  int checks = 0;
  int chain_checks [SPINE_SCAN_CHAINS];
  int chain_errors [SPINE_SCAN_CHAINS];

  logic [SPINE_SCAN_CHAINS-1:0] last_out;

  for (genvar k = 0; k < SHIFT_PHASES; k++) begin : g_phase
    always @(negedge slice_shift_clock[0][k]) begin
      for (int i = 0; i < SPINE_SCAN_CHAINS; i++) begin
        if (judging && scan_out[i] !== last_out[i] && chain_phase[i] != k) begin
          fail($sformatf("scan_out[%0d] of a phase %0d chain changed at phase %0d", i, chain_phase[i], k));
        end
      end
      last_out = scan_out;
    end
  end

  always @(negedge slice_shift_clock[0][SHIFT_PHASES-1]) begin
    for (int i = 0; i < SPINE_SCAN_CHAINS; i++) begin
      automatic int entered = frame - chain_length[i] + 1;
      if (judging && entered >= known_from) begin
        automatic bit expected = stream_in[i][entered] ^ chain_inverted[i][0];
        checks++;
        chain_checks[i]++;
        if (scan_out[i] !== expected) begin
          chain_errors[i]++;
          fail($sformatf("scan_out[%0d] after frame %0d is %b, the bit of frame %0d gives %b",
                         i, frame, scan_out[i], entered, expected));
        end
      end
    end
    frame++;
    if (frame >= MAX_FRAMES) begin
      $fatal(1, "more than %0d frames", MAX_FRAMES);
    end
    for (int i = 0; i < SPINE_SCAN_CHAINS; i++) begin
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
      @(posedge slice_shift_clock[0][0]);
      started++;
    end
    @(negedge tclk);
    scan_en = 1'b0;
    wait (scan_enable === 1'b0);
    repeat (4) @(posedge tclk);
  endtask

  task automatic clear_edges();
    for (int s = 0; s < SLICES; s++) begin
      slice_edges[s] = '{default: 0};
      slice_xclk_edges[s] = 0;
    end
    for (int b = 0; b < TURN_BANKS; b++) begin
      turn_edges[b] = '{default: 0};
    end
    control_edges = 0;
    apb_edges = 0;
    exchange_edges = 0;
    shift_out_edges = 0;
  endtask

  task automatic expect_count(string step, string clock, int count, int expected);
    if (count != expected) begin
      fail($sformatf("%s: %s had %0d rising edges, expected %0d", step, clock, count, expected));
    end
  endtask

  // Phase k had shift_edges[k] pulses. Every xclk group also takes the capture
  // pulses, and the pclk groups shift on phase 0.
  task automatic expect_edges(string step, int shift_edges [SHIFT_PHASES], int capture_edges);
    string line;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SHIFT_PHASES; k++) begin
        expect_count(step, $sformatf("slice %0d group clock %0d", s, k), slice_edges[s][k],
                     shift_edges[k] + capture_edges);
      end
      expect_count(step, $sformatf("slice %0d pclk group", s), slice_edges[s][SHIFT_PHASES], shift_edges[0]);
      expect_count(step, $sformatf("slice %0d xclk port", s), slice_xclk_edges[s], capture_edges);
    end
    for (int b = 0; b < TURN_BANKS; b++) begin
      for (int k = 0; k < SHIFT_PHASES; k++) begin
        expect_count(step, $sformatf("turn bank %0d group clock %0d", b, k), turn_edges[b][k],
                     shift_edges[k] + capture_edges);
      end
    end
    expect_count(step, "top control clock", control_edges, shift_edges[0] + capture_edges);
    expect_count(step, "top pclk clock", apb_edges, shift_edges[0]);
    expect_count(step, "controller xclk", exchange_edges, capture_edges);
    expect_count(step, "shift_clk_out", shift_out_edges, shift_edges[0]);

    for (int s = 0; s < SLICES; s++) begin
      line = {line, $sformatf(" %0d/%0d/%0d/%0d/%0d", slice_edges[s][0], slice_edges[s][1], slice_edges[s][2],
                              slice_edges[s][3], slice_edges[s][SHIFT_PHASES])};
    end
    $display("%s: slice groups 0/1/2/3/pclk%s", step, line);
    $display("%s: turn groups %0d/%0d/%0d/%0d %0d/%0d/%0d/%0d, top control %0d, top pclk %0d, xclk %0d, shift_clk_out %0d", step,
             turn_edges[0][0], turn_edges[0][1], turn_edges[0][2], turn_edges[0][3], turn_edges[1][0],
             turn_edges[1][1], turn_edges[1][2], turn_edges[1][3], control_edges, apb_edges, exchange_edges,
             shift_out_edges);
    clear_edges();
  endtask

  function automatic void all_phases(output int edges [SHIFT_PHASES], input int count);
    for (int k = 0; k < SHIFT_PHASES; k++) begin
      edges[k] = count;
    end
  endfunction

  // The activity window covers exactly frames * 4 tclk periods of steady shift, from a
  // quarter tclk period after a rising edge of phase 0, so that every phase pulses
  // exactly once per frame inside it. Dumping stops with the run at the window's end,
  // so the file's last time stamp is the window's end.
  task automatic activity_window(string path, int frames);
    realtime start;
    realtime stop;
    int edges [SHIFT_PHASES];
    @(negedge tclk);
    scan_en = 1'b1;
    @(posedge slice_shift_clock[0][0]);
    #(TCLK_PERIOD / 4);
    start = $realtime;
    stop = start + frames * FRAME_PERIOD;
    $dumpfile(path);
    $dumpvars(0, dut);
    #(stop - start);
    $dumpflush;
    all_phases(edges, frames);
    edges[0] = frames + 1;
    expect_edges("activity window", edges, 0);
    $display("ACTIVITY window %0.3f %0.3f ns", start, stop);
    $display("ACTIVITY tclk %0.3f ns, %0d frames of %0.3f ns", TCLK_PERIOD, frames, FRAME_PERIOD);
    $display("ACTIVITY scopes spine_shift_tb/dut and spine_shift_tb/dut/u_slice_0 to u_slice_%0d", SLICES - 1);
  endtask

  int patterns = 3;
  int seed = 1;
  string activity;
  int edges [SHIFT_PHASES];

  initial begin
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
`ifdef SPINE_RTL
    // The RTL has no chains, since they are stitched in the layout, so only the clocks
    // and the scan enable are checked, over windows of a few frames.
    longest = 16;
    void'($value$plusargs("frames=%d", longest));
`else
    read_chains();
`endif
    if ((patterns + 4) * longest + 64 >= MAX_FRAMES) begin
      $fatal(1, "%0d patterns of %0d frames do not fit the bench's stream", patterns, longest);
    end

    // controller idle from scan_mode, with both clocks running
    xclk_running = 1'b1;
    scan_mode = 1'b1;
    repeat (10) @(posedge tclk);
    xclk_running = 1'b0;
    if (scan_enable !== 1'b0 || shift_clock !== '0) begin
      fail($sformatf("the controller is not idle after scan_mode, scan enable %b, shift clocks %b", scan_enable,
                     shift_clock));
    end
    controller_idle = 1'b1;
    clear_edges();
    frame = 0;
    for (int i = 0; i < SPINE_SCAN_CHAINS; i++) begin
      stream_in[i][0] = 1'($urandom);
      scan_in[i] = stream_in[i][0];
    end
    last_out = scan_out;

    // Capture between two windows: exactly two xclk pulses at each group clock, and
    // no edge from any change of scan enable. xclk runs through the first window,
    // since the controller releases its pulses only after it has seen scan enable
    // rise and fall.
    xclk_running = 1'b1;
    shift(longest);
    repeat (40) @(posedge xclk);
    xclk_running = 1'b0;
    known_from = frame;
    last_out = scan_out;
`ifndef SPINE_RTL
    judging = 1'b1;
`endif
    shift(longest);
    all_phases(edges, 2 * longest);
    expect_edges("shift, capture, shift", edges, 2);

    // load, hold with xclk stopped, unload while the next pattern loads
    for (int p = 0; p < patterns; p++) begin
      shift(longest);
      all_phases(edges, longest);
      expect_edges($sformatf("shift window %0d", p), edges, 0);
    end

    // the run ends with the activity window
    if ($value$plusargs("activity=%s", activity)) begin
      activity_window(activity, longest);
    end else begin
      shift(longest);
      all_phases(edges, longest);
      expect_edges($sformatf("shift window %0d", patterns), edges, 0);
    end

`ifndef SPINE_RTL
    for (int i = 0; i < SPINE_SCAN_CHAINS; i++) begin
      if (chain_checks[i] < longest) begin
        fail($sformatf("scan_out[%0d] was checked only %0d times", i, chain_checks[i]));
      end
      if (chain_errors[i] > 0) begin
        $display("chain %0d: %0d of %0d bits wrong", i, chain_errors[i], chain_checks[i]);
      end
    end
    $display("chains: %0d, longest %0d, %0d frames, %0d bit checks", SPINE_SCAN_CHAINS, longest, frame, checks);
`else
    $display("chains: none in the RTL, windows of %0d frames, %0d frames", longest, frame);
`endif
    $display("SCAN ENABLE %0d rises of the port, first phase %0.3f ns after it at the earliest (at least %0.3f ns)",
             enable_rises, closest_phase, SCAN_EN_SPACING);
    $display("SCAN ENABLE %0d falls after whole frames, %0.3f ns after the last phase at the earliest (at least %0.3f ns)",
             frame_ends, shortest_tail, TCLK_PERIOD);
    if (spacing_checks != enable_rises * (SLICES + 1) || frame_ends == 0) begin
      fail($sformatf("%0d phase spacings judged for %0d rises of the port, %0d ends of shifting", spacing_checks,
                     enable_rises, frame_ends));
    end
    if (errors == 0 && (checks > 0 || !CHAINS_STITCHED)) begin
      $display("SPINE SCAN PASS");
    end else begin
      $display("SPINE SCAN FAIL");
      $error("%0d scan errors", errors);
    end
    $finish;
  end

  // a run that stalls fails
  initial begin
    #(200us);
    $display("SPINE SCAN FAIL");
    $fatal(1, "the run did not end within 200 us");
  end

endmodule
