module exchange_slice_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import exchange_pkg::*;
  import exchange_model_pkg::*;

  localparam int T = TILES_PER_SLICE;
  localparam int SELECTS = SLICES * TILES_PER_SLICE;
  localparam int SHOWN_FAILURES = 40;
  localparam int APB_TIMEOUT = 40;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.3337;
  localparam real PHASE_STEP = 2.5;
  localparam bit [2:0] SLICE_NUMBER = 3'd5;

  // ports
  logic xclk = 1'b0;
  logic pclk = 1'b0;
  logic xrst_n = 1'b0;
  logic presetn = 1'b0;
  logic [SHIFT_PHASES-1:0] shift_clk = '0;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  wire [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic exchange_en = 1'b0;
  logic [T*DATA_BITS-1:0] tile_tx_data = '0;
  logic [T-1:0] tile_tx_valid = '0;
  logic [T*SELECT_BITS-1:0] tile_rx_sel = '0;
  wire [T*DATA_BITS-1:0] tile_rx_data;
  wire [T-1:0] tile_rx_valid;
  logic [RING_BUSES*DATA_BITS-1:0] ring_in_data = '0;
  logic [RING_BUSES-1:0] ring_in_valid = '0;
  wire [RING_BUSES*DATA_BITS-1:0] ring_out_data;
  wire [RING_BUSES-1:0] ring_out_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [SLICE_ADDR_BITS-1:0] apb_paddr = '0;
  logic [APB_DATA_BITS-1:0] apb_pwdata = '0;
  wire [APB_DATA_BITS-1:0] apb_prdata;
  wire apb_pready;

  exchange_slice dut (
    .xclk(xclk),
    .xrst_n(xrst_n),
    .pclk(pclk),
    .presetn(presetn),
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .exchange_en(exchange_en),
    .slice_id(SLICE_NUMBER),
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

  slice_model model;

  // run state
  string test_name = "traffic";
  int unsigned seed = 1;
  real xclk_period = 0.909;
  int errors = 0;
  longint checks = 0;
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
  bit xclk_running = 1'b1;
  bit phases_running = 1'b0;
  bit apb_by_phase = 1'b0;
  int cycle = 1;
  int pcycle = 1;
  int phase_edges = 0;
  event x_edge;
  event p_edge;
  event phase_edge;

  // traffic settings
  bit phase_level = 1'b0;
  int tx_rate = 0;
  int ring_rate = 0;
  int select_pin [T];
  bit inputs_held = 1'b0;
  bit [T-1:0] forced_valid = '0;
  bit [T-1:0] forced_level = '0;

  // previous outputs
  logic [DATA_BITS-1:0] previous_rx [T];
  logic [DATA_BITS-1:0] previous_ring [RING_BUSES];
  bit strict_receive = 1'b0;

  // apb master
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  typedef struct packed {
    bit write;
    bit [SLICE_ADDR_BITS-1:0] address;
    bit [APB_DATA_BITS-1:0] data;
  } apb_request_t;

  apb_request_t apb_queue [$];
  bit [APB_DATA_BITS-1:0] apb_results [$];
  int apb_done_cycles [$];
  int apb_issued = 0;
  int apb_completed = 0;
  int apb_state = APB_IDLE;
  int apb_wait = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_FAILURES)
      $display("BENCH FAIL %s (xclk cycle %0d, pclk cycle %0d, %0.3f ns)", message, cycle, pcycle, $realtime);
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() >> 1) % limit;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", xclk_period))
      xclk_period = 0.909;
    forever begin
      #(xclk_period / 2.0);
      xclk = xclk_running ? ~xclk : 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Phase k rises 2.5 k ns into a 10 ns frame and is high for 1.25 ns, as the
  // controller makes them from tclk.
  initial begin
    #(1.1113);
    forever begin
      for (int k = 0; k < SHIFT_PHASES; k++) begin
        shift_clk[k] = phases_running;
        #(PHASE_STEP / 2.0);
        shift_clk[k] = 1'b0;
        #(PHASE_STEP / 2.0);
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog, the run did not finish");
    finish_run();
  end

  // model steps at the real edges
  always @(posedge xclk) begin
    if (scan_en === 1'b0)
      model.clock_edge(-1, xrst_n, exchange_en, tile_tx_valid, tile_tx_data, tile_rx_sel, ring_in_valid,
                       ring_in_data);
    else
      model.idle_edge();
    cycle++;
    -> x_edge;
  end

  for (genvar k = 0; k < SHIFT_PHASES; k++) begin : g_phase
    always @(posedge shift_clk[k]) begin
      if (scan_en === 1'b1) begin
        model.clock_edge(k, xrst_n, exchange_en, tile_tx_valid, tile_tx_data, tile_rx_sel, ring_in_valid,
                         ring_in_data);
        if (k == 0)
          model.pclk_edge(presetn, apb_psel, apb_pwrite, apb_paddr, apb_pwdata);
      end else begin
        model.idle_edge();
      end
      phase_edges++;
      -> phase_edge;
    end

    always @(negedge shift_clk[k]) begin
      check_outputs();
      if (k == 0 && apb_by_phase)
        check_apb();
      drive_inputs(scan_en === 1'b0 || k == SHIFT_PHASES - 1);
    end
  end

  always @(posedge pclk) begin
    if (scan_en === 1'b0)
      model.pclk_edge(presetn, apb_psel, apb_pwrite, apb_paddr, apb_pwdata);
    pcycle++;
    -> p_edge;
  end

  always @(negedge xclk) begin
    check_outputs();
    drive_inputs(1'b1);
  end

  always @(negedge pclk) begin
    if (!apb_by_phase) begin
      check_apb();
      drive_apb();
    end
  end

  // ring and receive ports
  function automatic void check_outputs();
    bus_t expected;
    logic [DATA_BITS-1:0] data;
    for (int l = 0; l < RING_BUSES; l++) begin
      expected = model.ring_out(l);
      data = ring_out_data[l * DATA_BITS +: DATA_BITS];
      if (expected.valid != EITHER)
        checks++;
      if (!flag_matches(expected.valid, ring_out_valid[l]))
        fail($sformatf("ring_out_valid[%0d] is %b, the model expects %0d", l, ring_out_valid[l], expected.valid));
      if (expected.known && data !== expected.data)
        fail($sformatf("ring_out lane %0d carries %h, the model expects %h", l, data, expected.data));
      if (!model.ring_out_loaded(l) && data !== previous_ring[l])
        fail($sformatf("ring_out lane %0d changed from %h to %h while its register was gated", l,
                       previous_ring[l], data));
      previous_ring[l] = data;
    end
    for (int t = 0; t < T; t++) begin
      expected = model.receive[t];
      data = tile_rx_data[t * DATA_BITS +: DATA_BITS];
      if (expected.valid != EITHER)
        checks++;
      if (!flag_matches(expected.valid, tile_rx_valid[t]))
        fail($sformatf("tile_rx_valid[%0d] is %b, the model expects %0d", t, tile_rx_valid[t], expected.valid));
      else if (tile_rx_valid[t] === 1'b1 && expected.known && data !== expected.data)
        fail($sformatf("tile_rx_data of tile %0d is %h, the model expects %h", t, data, expected.data));
      else if (strict_receive && ((data ^ expected.data) & model.receive_known[t]) !== '0)
        fail($sformatf("tile_rx_data of tile %0d is %h in shift, the model expects %h (known bits %h)", t, data,
                       expected.data, model.receive_known[t]));
      if (!model.receive_loaded[t] && data !== previous_rx[t])
        fail($sformatf("tile_rx_data of tile %0d changed from %h to %h while its registers were gated", t,
                       previous_rx[t], data));
      previous_rx[t] = data;
    end
  endfunction

  // inputs change between edges
  function automatic void drive_inputs(bit select_may_change);
    bit [SELECT_BITS-1:0] chosen;
    if (inputs_held)
      return;
    exchange_en = phase_level;
    for (int t = 0; t < T; t++) begin
      tile_tx_data[t * DATA_BITS +: DATA_BITS] = random32();
      tile_tx_valid[t] = forced_valid[t] ? forced_level[t] : random_below(100) < tx_rate;
      if (select_may_change) begin
        chosen = select_pin[t] >= 0 ? SELECT_BITS'(select_pin[t]) : SELECT_BITS'(random_below(SELECTS));
        tile_rx_sel[t * SELECT_BITS +: SELECT_BITS] = chosen;
      end
    end
    for (int l = 0; l < RING_BUSES; l++) begin
      ring_in_data[l * DATA_BITS +: DATA_BITS] = random32();
      ring_in_valid[l] = random_below(100) < ring_rate;
    end
  endfunction

  // apb port
  function automatic void check_apb();
    bit [APB_DATA_BITS-1:0] known = model.read_known;
    if (model.ready != EITHER)
      checks++;
    if (!flag_matches(model.ready, apb_pready))
      fail($sformatf("apb_pready is %b, the model expects %0d", apb_pready, model.ready));
    if (((apb_prdata ^ model.read_data) & known) !== '0)
      fail($sformatf("apb_prdata is %h, the model expects %h (known bits %h)", apb_prdata, model.read_data, known));
  endfunction

  task automatic drive_apb();
    apb_request_t request;
    if (apb_state == APB_SETUP) begin
      apb_penable = 1'b1;
      apb_state = APB_ACCESS;
      apb_wait = 0;
    end else if (apb_state == APB_ACCESS) begin
      apb_wait++;
    end
    if (apb_state == APB_ACCESS) begin
      if (apb_pready === 1'b1 || apb_wait > APB_TIMEOUT) begin
        if (apb_pready !== 1'b1)
          fail($sformatf("APB transfer to %h never completed", apb_paddr));
        apb_results.push_back(apb_prdata);
        apb_done_cycles.push_back(pcycle);
        apb_completed++;
        apb_state = APB_IDLE;
      end
      return;
    end
    if (apb_queue.size() > 0) begin
      request = apb_queue.pop_front();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : random32();
      apb_state = APB_SETUP;
    end else begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = random32() & 1;
      apb_paddr = random32();
      apb_pwdata = random32();
    end
  endtask

  task automatic apb_push(bit write, int address, bit [APB_DATA_BITS-1:0] data);
    apb_request_t request;
    request.write = write;
    request.address = SLICE_ADDR_BITS'(address);
    request.data = data;
    apb_queue.push_back(request);
    apb_issued++;
  endtask

  task automatic apb_finish();
    wait (apb_completed == apb_issued);
  endtask

  task automatic apb_check_read(int address, bit [APB_DATA_BITS-1:0] expected, string what);
    apb_push(1'b0, address, '0);
    apb_finish();
    checks++;
    if (apb_results[apb_issued - 1] !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, apb_results[apb_issued - 1], expected));
  endtask

  task automatic xwait(int cycles);
    repeat (cycles) @(x_edge);
  endtask

  task automatic pwait(int cycles);
    repeat (cycles) @(p_edge);
  endtask

  // Resets change at xclk falling edges, which no pclk edge meets.
  task automatic reset_both();
    @(negedge xclk);
    xrst_n = 1'b0;
    presetn = 1'b0;
    pwait(3);
    @(negedge xclk);
    presetn = 1'b1;
    xwait(3);
    @(negedge xclk);
    xrst_n = 1'b1;
    pwait(3);
  endtask

  task automatic finish_run();
    if (checks == 0)
      fail("no output was checked");
    if (errors > 0) begin
      $display("BENCH FAIL %0d mismatches in test=%s", errors, test_name);
      $error("exchange_slice_tb: %0d mismatches", errors);
    end else begin
      $display("test=%s: %0d xclk cycles, %0d phase edges, %0d checks", test_name, cycle, phase_edges, checks);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic drain_out();
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 6);
  endtask

  // phases of random length with the ring and tiles busy
  task automatic test_traffic();
    tx_rate = 70;
    ring_rate = 60;
    for (int i = 0; i < 40; i++) begin
      phase_level = 1'b1;
      xwait(1 + random_below(i % 4 == 0 ? 80 : 6));
      phase_level = 1'b0;
      xwait(random_below(i % 3 == 0 ? 40 : DRAIN_CYCLES + 2));
    end
    drain_out();
    xwait(60);
    apb_check_read(8'h08, 32'h0, "valid errors with every lane enabled");
  endtask

  // lane enables in mid-traffic, in the phase and outside it
  task automatic test_lanes();
    tx_rate = 80;
    ring_rate = 50;
    phase_level = 1'b1;
    xwait(20);
    apb_push(1'b1, 8'h04, 32'hb6);
    apb_finish();
    xwait(80);
    apb_check_read(8'h04, 32'hb6, "LANE_EN after a write");
    apb_check_read(8'h08, 32'h49, "valid errors of the disabled lanes");
    phase_level = 1'b0;
    xwait(60);
    apb_push(1'b1, 8'h04, 32'h0f);
    apb_finish();
    xwait(60);
    phase_level = 1'b1;
    xwait(80);
    apb_push(1'b1, 8'h08, 32'hff);
    apb_finish();
    pwait(10);
    apb_check_read(8'h08, 32'hf0, "valid errors again after the clear");
    for (int i = 0; i < 12; i++) begin
      apb_push(1'b1, 8'h04, random_below(3) == 0 ? 32'hff : random32());
      apb_finish();
      xwait(random_below(50));
      phase_level = random_below(3) != 0;
      xwait(random_below(30));
    end
    apb_push(1'b1, 8'h04, 32'hff);
    apb_push(1'b1, 8'h08, 32'hff);
    apb_finish();
    drain_out();
    pwait(10);
    apb_check_read(8'h08, 32'h0, "valid errors after the last clear");
  endtask

  // each reset alone in mid-traffic, with exchange_en high through it
  task automatic test_resets();
    int done;
    tx_rate = 100;
    ring_rate = 80;
    phase_level = 1'b1;
    xwait(30);
    for (int length = 1; length <= 6; length++) begin
      @(negedge xclk);
      xrst_n = 1'b0;
      xwait(length);
      @(negedge xclk);
      xrst_n = 1'b1;
      xwait(length == 3 ? 40 : 5);
    end
    phase_level = 1'b0;
    xwait(5);
    @(negedge xclk);
    xrst_n = 1'b0;
    xwait(8);
    @(negedge xclk);
    xrst_n = 1'b1;
    phase_level = 1'b1;
    xwait(40);

    // presetn alone, with a transfer waiting through it
    apb_push(1'b1, 8'h04, 32'h3c);
    apb_finish();
    xwait(40);
    @(negedge xclk);
    presetn = 1'b0;
    pwait(2);
    apb_push(1'b0, 8'h04, '0);
    pwait(3);
    @(negedge xclk);
    presetn = 1'b1;
    apb_finish();
    checks++;
    if (apb_results[apb_issued - 1] !== 32'hff)
      fail($sformatf("LANE_EN read after presetn gave %h", apb_results[apb_issued - 1]));
    xwait(60);
    apb_check_read(8'h08, 32'hc3, "valid errors kept through presetn");
    apb_push(1'b1, 8'h08, 32'hff);
    apb_finish();

    // both resets with exchange_en high, and an access at once after
    @(negedge xclk);
    xrst_n = 1'b0;
    presetn = 1'b0;
    pwait(3);
    @(negedge xclk);
    xrst_n = 1'b1;
    presetn = 1'b1;
    apb_check_read(8'h00, {16'h0, SLICE_REVISION, 4'(T), 5'h0, SLICE_NUMBER}, "SLICE_ID right after presetn");
    xwait(60);
    drain_out();
  endtask

  // shift phases reach the groups only while scan_en is high
  // Every clock is low whenever scan_en changes, so the group muxes make no edge.
  task automatic shift_window(int frames, bit enabled);
    @(negedge xclk);
    xclk_running = 1'b0;
    @(negedge pclk);
    #(1.0);
    scan_en = enabled;
    #(1.0);
    phases_running = 1'b1;
    repeat (frames * SHIFT_PHASES) @(phase_edge);
    phases_running = 1'b0;
    #(PHASE_STEP);
    @(negedge pclk);
    #(1.0);
    scan_en = 1'b0;
    #(0.5);
    xclk_running = 1'b1;
    xwait(2);
  endtask

  task automatic test_shift();
    tx_rate = 60;
    ring_rate = 60;

    // phases pulse while scan_en is low, in the exchange phase
    phase_level = 1'b1;
    xwait(30);
    shift_window(6, 1'b0);

    // shift with the gates closed and the selects moving
    drain_out();
    for (int t = 0; t < T; t++)
      select_pin[t] = (11 * t + 7) % SELECTS;
    xwait(2);
    strict_receive = 1'b1;
    shift_window(12, 1'b1);
    for (int t = 0; t < T; t++)
      select_pin[t] = (5 * t + 3) % SELECTS;
    shift_window(4, 1'b1);
    for (int t = 0; t < T; t++)
      select_pin[t] = -1;

    // shift in the exchange phase, with one lane disabled and a read on phase 0
    phase_level = 1'b1;
    apb_push(1'b1, 8'h04, 32'hef);
    apb_finish();
    xwait(20);
    shift_window(10, 1'b1);
    strict_receive = 1'b0;
    xwait(20);

    apb_finish();
    @(negedge pclk);
    apb_by_phase = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h00;
    shift_window(3, 1'b1);
    apb_psel = 1'b0;
    @(negedge pclk);
    apb_by_phase = 1'b0;
    pwait(4);

    // xclk runs while scan_en is high and the phases are low
    @(negedge pclk);
    @(negedge xclk);
    scan_en = 1'b1;
    xwait(4);
    @(negedge pclk);
    @(negedge xclk);
    scan_en = 1'b0;
    xwait(20);
    apb_push(1'b1, 8'h04, 32'hff);
    apb_push(1'b1, 8'h08, 32'hff);
    apb_finish();
    drain_out();
  endtask

  // everything mixed
  task automatic test_random();
    int action;
    tx_rate = 60;
    ring_rate = 60;
    for (int i = 0; i < 60; i++) begin
      action = random_below(100);
      if (action < 30) begin
        phase_level = !phase_level;
      end else if (action < 45) begin
        apb_push(1'b1, 8'h04, random_below(3) == 0 ? random32() : 32'hff);
      end else if (action < 55) begin
        apb_push(1'b0, random_below(64) << 2, '0);
      end else if (action < 62) begin
        apb_push(1'b1, 8'h08, random32());
      end else if (action < 70) begin
        tx_rate = random_below(101);
        ring_rate = random_below(101);
      end else if (action < 76) begin
        @(negedge xclk);
        xrst_n = 1'b0;
        xwait(1 + random_below(20));
        @(negedge xclk);
        xrst_n = 1'b1;
      end else if (action < 81) begin
        @(negedge xclk);
        presetn = 1'b0;
        xwait(12 + random_below(40));
        @(negedge xclk);
        presetn = 1'b1;
      end else if (action < 90) begin
        for (int t = 0; t < T; t++)
          select_pin[t] = random_below(2) == 0 ? -1 : random_below(SELECTS);
      end
      xwait(10 + random_below(80));
    end
    apb_finish();
    drain_out();
  endtask

  initial begin
    model = new(SLICE_NUMBER);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'h0, seed} ^ (64'(seed) << 40);
    for (int t = 0; t < T; t++) begin
      select_pin[t] = -1;
      previous_rx[t] = '0;
    end
    for (int l = 0; l < RING_BUSES; l++)
      previous_ring[l] = '0;

    reset_both();
    case (test_name)
      "traffic": test_traffic();
      "lanes": test_lanes();
      "resets": test_resets();
      "shift": test_shift();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
