module exchange_spine_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import exchange_pkg::*;
  import exchange_model_pkg::*;

  localparam int TILES = COLUMN_TILES;
  localparam int T = TILES_PER_SLICE;
  localparam int SELECTS = SLICES * TILES_PER_SLICE;
  localparam int PLAN = 64;
  localparam int HISTORY = 32;
  localparam int LONGEST = 2 + RING_GROUPS + TURNS;
  localparam int APB_TIMEOUT = 40;
  localparam int WORKLOAD_CYCLES = 4000;
  localparam real WATCHDOG_NS = 100000.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCLK_PERIOD = 2.5;

  // These offsets keep every pclk and tclk edge off the 100 fs grid of the
  // xclk edges, so each crossing has exactly one outcome in simulation.
  localparam real PCLK_OFFSET = 3.3337;
  localparam real TCLK_OFFSET = 1.1113;

  // ports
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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SPINE_SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shift_clk_out(shift_clk_out)
  );

  exchange_model model;

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  real xclk_period = 0.909;
  int errors = 0;
  int shown_failures = 40;
  longint checks = 0;
  bit judging = 1'b1;
  bit receive_judged = 1'b1;
  bit xclk_held = 1'b0;
  bit inputs_held = 1'b0;
  int score_from = 0;
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // cycle n ends at rising edge n
  int cycle = 1;
  int driven_cycle = 0;
  int pcycle = 1;
  real last_xclk_edge_time = 0.0;
  event x_edge;
  event p_edge;

  // traffic settings
  bit phase_level = 1'b0;
  bit tclk_running = 1'b0;
  int tx_rate [TILES];
  int select_pin [TILES];

  // single-cycle plans
  bit plan_phase_set [PLAN];
  bit plan_phase [PLAN];
  bit plan_tx_set [PLAN][TILES];
  bit plan_tx_valid [PLAN][TILES];
  bit [DATA_BITS-1:0] plan_tx_data [PLAN][TILES];
  bit plan_select_set [PLAN][TILES];
  bit [SELECT_BITS-1:0] plan_select [PLAN][TILES];
  bit expect_set [PLAN][TILES];
  bit expect_valid [PLAN][TILES];
  bit [DATA_BITS-1:0] expect_data [PLAN][TILES];

  // quiet receive windows
  int quiet_from [TILES];
  int quiet_hold_from [TILES];
  int quiet_to [TILES];

  // port history
  bit history_valid [HISTORY][TILES];
  bit [DATA_BITS-1:0] history_data [HISTORY][TILES];
  bit [SELECT_BITS-1:0] history_select [HISTORY][TILES];
  logic [DATA_BITS-1:0] previous_rx_data [TILES];
  int rx_changes [TILES];

  // measurements
  bit measuring = 1'b0;
  longint measured_cycles = 0;
  longint received_words = 0;
  int local_latency_min = 1000;
  int local_latency_max = -1;
  int stacked_latency [SLICES];
  bit stacked_consistent = 1'b1;
  int turn_extra = -1;

  // apb master
  typedef struct packed {
    bit write;
    bit [APB_ADDR_BITS-1:0] address;
    bit [APB_DATA_BITS-1:0] data;
  } apb_request_t;

  typedef struct packed {
    bit [APB_DATA_BITS-1:0] data;
    bit error;
    int setup_cycle;
    int done_cycle;
  } apb_result_t;

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  apb_request_t apb_queue [$];
  apb_result_t apb_results [$];
  real apb_setup_times [$];
  int apb_issued = 0;
  int apb_started = 0;
  int apb_completed = 0;
  int apb_state = APB_IDLE;
  int apb_wait = 0;
  int apb_setup_cycle = 0;

  // scan pulse monitor
  bit scan_watch = 1'b0;
  int pulse_count = 0;
  real pulse_rise_time = -1000.0;
  real pulses_allowed_until = -1.0;
  bit pulses_allowed = 1'b0;

  // capture edge monitor
  bit capture_watch = 1'b0;
  real phase_rise_time = -1000.0;
  real capture_edge_time = -1000.0;
  int capture_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= shown_failures)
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

  function automatic bit [DATA_BITS-1:0] tag(int tile, int at);
    return {2'b10, tile[5:0], at[23:0]};
  endfunction

  // identification registers
  function automatic bit [APB_DATA_BITS-1:0] slice_id_value(int slice);
    return {16'h0, SLICE_REVISION, 4'(T), 5'h0, 3'(slice)};
  endfunction

  function automatic bit [APB_DATA_BITS-1:0] spine_id_value();
    return {16'h0, SPINE_REVISION, 12'h0};
  endfunction

  function automatic int slice_of(int tile);
    return tile / T;
  endfunction

  // turns on a path
  function automatic int turns_between(int source_slice, int hops);
    int turns = 0;
    for (int x = 0; x < hops; x++)
      if ((source_slice + x) % SLICES == SLICES / 2 - 1 || (source_slice + x) % SLICES == SLICES - 1)
        turns++;
    return turns;
  endfunction

  // paths between tiles
  function automatic int select_for(int receiver, int source);
    int hops = (slice_of(receiver) - slice_of(source) + SLICES) % SLICES;
    return hops * T + source % T;
  endfunction

  function automatic int delay_for(int receiver, int source);
    int hops = (slice_of(receiver) - slice_of(source) + SLICES) % SLICES;
    return hops + turns_between(slice_of(source), hops);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", xclk_period))
      xclk_period = 0.909;
    forever begin
      #(xclk_period / 2.0);
      xclk = ~xclk;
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

  initial begin
    #(TCLK_OFFSET);
    forever begin
      tclk = tclk_running ? 1'b1 : 1'b0;
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      #(TCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog, the run did not finish");
    finish_run();
  end

  // The model steps at the real edges, so that crossings happen in time order.
  always @(posedge xclk) begin
    if (xclk_held)
      model.held_edge();
    else
      model.xclk_edge(xrst_n, exchange_en, tile_tx_valid, tile_tx_data, tile_rx_sel);
    last_xclk_edge_time = $realtime;
    cycle++;
    -> x_edge;
  end

  always @(posedge pclk) begin
    model.pclk_edge(presetn, apb_psel, apb_pwrite, apb_paddr, apb_pwdata);
    pcycle++;
    -> p_edge;
  end

  // checks and drives at falling edges
  always @(negedge xclk) begin
    check_receive();
    drive_cycle();
  end

  always @(negedge pclk) begin
    check_apb();
    drive_apb();
  end

  always @(posedge shift_clk_out) begin
    if (judging && scan_mode === 1'b0)
      fail("shift_clk_out pulses in func");
    if (scan_watch) begin
      if (tclk !== 1'b1)
        fail("shift_clk_out rises away from a tclk rising edge");
      if ($realtime - pulse_rise_time < 4.0 * TCLK_PERIOD - 0.001)
        fail($sformatf("shift_clk_out pulses %0.3f ns apart, less than a frame", $realtime - pulse_rise_time));
      if (!pulses_allowed && $realtime > pulses_allowed_until)
        fail("shift_clk_out pulses with scan_en low after the frame ended");
      pulse_rise_time = $realtime;
      pulse_count++;
    end
  end

  // In scan mode the receive registers see xclk only as capture pulses, which come after
  // the internal scan enable has fallen, one tclk cycle after the frame's last phase.
  always @(posedge shift_clk_out)
    phase_rise_time = $realtime;

  always @(tile_rx_valid or tile_rx_data) begin
    if (capture_watch && $realtime == last_xclk_edge_time && $realtime != capture_edge_time) begin
      capture_edge_time = $realtime;
      capture_edges++;
      if ($realtime < phase_rise_time + 4.5 * TCLK_PERIOD)
        fail($sformatf("receive outputs changed on an xclk edge %0.3f ns after a frame started, before the frame and its tclk cycle ended",
                       $realtime - phase_rise_time));
    end
  end

  always @(negedge shift_clk_out) begin
    if (scan_watch) begin
      if ($realtime - pulse_rise_time < TCLK_PERIOD / 2.0 - 0.001)
        fail($sformatf("shift_clk_out pulse of %0.3f ns, shorter than the high half of tclk",
                       $realtime - pulse_rise_time));
      if ($realtime - pulse_rise_time > TCLK_PERIOD / 2.0 + 0.001)
        fail($sformatf("shift_clk_out pulse of %0.3f ns, longer than the high half of tclk",
                       $realtime - pulse_rise_time));
    end
  end

  // receive ports
  function automatic void check_receive();
    int index = cycle % PLAN;
    logic valid;
    logic [DATA_BITS-1:0] data;
    flag_t expected;
    for (int k = 0; k < TILES; k++) begin
      valid = tile_rx_valid[k];
      data = tile_rx_data[k * DATA_BITS +: DATA_BITS];
      if (data !== previous_rx_data[k])
        rx_changes[k]++;
      if (judging && receive_judged) begin
        expected = model.rx_valid(k);
        if (expected != EITHER)
          checks++;
        if (!flag_matches(expected, valid))
          fail($sformatf("tile_rx_valid[%0d] is %b, the model expects %0d", k, valid, expected));
        else if (valid === 1'b1 && expected == HIGH && !model.rx_data_known(k))
          fail($sformatf("the model has no data for the valid word of tile %0d", k));
        else if (valid === 1'b1 && model.rx_data_known(k) && data !== model.rx_data(k))
          fail($sformatf("tile_rx_data of tile %0d is %h, the model expects %h", k, data, model.rx_data(k)));
        if (!model.rx_may_change(k) && data !== previous_rx_data[k])
          fail($sformatf("tile_rx_data of tile %0d changed from %h to %h while its registers were gated",
                         k, previous_rx_data[k], data));
        if (expect_set[index][k]) begin
          checks++;
          if (valid !== expect_valid[index][k])
            fail($sformatf("tile_rx_valid[%0d] is %b, the test expects %b", k, valid, expect_valid[index][k]));
          else if (expect_valid[index][k] && data !== expect_data[index][k])
            fail($sformatf("tile %0d received %h, the test expects %h", k, data, expect_data[index][k]));
        end
        if (cycle >= quiet_from[k] && cycle <= quiet_to[k]) begin
          checks++;
          if (valid !== 1'b0)
            fail($sformatf("tile_rx_valid[%0d] is %b in a cycle where it must be low", k, valid));
          if (cycle >= quiet_hold_from[k] && data !== previous_rx_data[k])
            fail($sformatf("tile_rx_data of tile %0d changed from %h to %h where it must hold",
                           k, previous_rx_data[k], data));
        end
        if (valid === 1'b1 && cycle >= score_from && !xclk_held)
          score_word(k, data);
        if (measuring && valid === 1'b1)
          received_words++;
      end
      expect_set[index][k] = 1'b0;
      previous_rx_data[k] = data;
    end
    if (measuring)
      measured_cycles++;
  endfunction

  // scoreboard and latency
  function automatic void score_word(int receiver, logic [DATA_BITS-1:0] data);
    bit [SELECT_BITS-1:0] chosen;
    int hops;
    int source;
    int source_slice;
    int turns;
    int latency;
    if (cycle < HISTORY)
      return;
    chosen = history_select[(cycle - 2) % HISTORY][receiver];
    hops = chosen / T;
    if (hops >= SLICES) begin
      fail($sformatf("tile %0d received a valid word with select %0d", receiver, chosen));
      return;
    end
    source_slice = (slice_of(receiver) - hops + SLICES) % SLICES;
    source = source_slice * T + chosen % T;
    turns = turns_between(source_slice, hops);
    latency = -1;
    for (int age = 2; age <= LONGEST + 2; age++) begin
      if (history_valid[(cycle - age) % HISTORY][source] &&
          history_data[(cycle - age) % HISTORY][source] === data) begin
        latency = age;
        break;
      end
    end
    if (latency != 2 + hops + turns) begin
      fail($sformatf("tile %0d received %h with select %0d after %0d cycles, expected the word of tile %0d after %0d",
                     receiver, data, chosen, latency, source, 2 + hops + turns));
      return;
    end
    if (hops == 0) begin
      if (latency < local_latency_min)
        local_latency_min = latency;
      if (latency > local_latency_max)
        local_latency_max = latency;
    end else if (turns == 0) begin
      if (stacked_latency[hops] < 0)
        stacked_latency[hops] = latency;
      else if (stacked_latency[hops] != latency)
        stacked_consistent = 1'b0;
    end else if (turns == 1 && hops == 1) begin
      turn_extra = latency - 3;
    end
  endfunction

  // tile inputs
  function automatic void drive_cycle();
    int index = cycle % PLAN;
    int slot = cycle % HISTORY;
    bit valid;
    bit [DATA_BITS-1:0] data;
    bit [SELECT_BITS-1:0] chosen;
    driven_cycle = cycle;
    if (inputs_held)
      return;
    exchange_en = plan_phase_set[index] ? plan_phase[index] : phase_level;
    plan_phase_set[index] = 1'b0;
    for (int k = 0; k < TILES; k++) begin
      data = random32();
      valid = random_below(100) < tx_rate[k];
      if (plan_tx_set[index][k]) begin
        valid = plan_tx_valid[index][k];
        data = plan_tx_data[index][k];
        plan_tx_set[index][k] = 1'b0;
      end
      chosen = select_pin[k] >= 0 ? SELECT_BITS'(select_pin[k]) : SELECT_BITS'(random_below(SELECTS));
      if (plan_select_set[index][k]) begin
        chosen = plan_select[index][k];
        plan_select_set[index][k] = 1'b0;
      end
      tile_tx_valid[k] = valid;
      tile_tx_data[k * DATA_BITS +: DATA_BITS] = data;
      tile_rx_sel[k * SELECT_BITS +: SELECT_BITS] = chosen;
      history_valid[slot][k] = valid;
      history_data[slot][k] = data;
      history_select[slot][k] = chosen;
    end
  endfunction

  function automatic bit plan_ok(int at);
    if (at <= driven_cycle || at >= driven_cycle + PLAN) begin
      fail($sformatf("the bench planned cycle %0d outside its window", at));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void plan_transmit(int at, int tile, bit valid, bit [DATA_BITS-1:0] data);
    if (!plan_ok(at))
      return;
    plan_tx_set[at % PLAN][tile] = 1'b1;
    plan_tx_valid[at % PLAN][tile] = valid;
    plan_tx_data[at % PLAN][tile] = data;
  endfunction

  function automatic void plan_select_at(int at, int tile, int chosen);
    if (!plan_ok(at))
      return;
    plan_select_set[at % PLAN][tile] = 1'b1;
    plan_select[at % PLAN][tile] = SELECT_BITS'(chosen);
  endfunction

  function automatic void plan_expect(int at, int tile, bit valid, bit [DATA_BITS-1:0] data);
    if (!plan_ok(at))
      return;
    expect_set[at % PLAN][tile] = 1'b1;
    expect_valid[at % PLAN][tile] = valid;
    expect_data[at % PLAN][tile] = data;
  endfunction

  function automatic void plan_phase_at(int at, bit level);
    if (!plan_ok(at))
      return;
    plan_phase_set[at % PLAN] = 1'b1;
    plan_phase[at % PLAN] = level;
  endfunction

  function automatic void plan_quiet(int tile, int from, int hold_from, int to);
    quiet_from[tile] = from;
    quiet_hold_from[tile] = hold_from;
    quiet_to[tile] = to;
  endfunction

  // apb port
  function automatic void check_apb();
    flag_t expected;
    bit [APB_DATA_BITS-1:0] value;
    bit [APB_DATA_BITS-1:0] known;
    if (!judging)
      return;
    expected = model.apb_ready();
    if (expected != EITHER)
      checks++;
    if (!flag_matches(expected, apb_pready))
      fail($sformatf("apb_pready is %b, the model expects %0d", apb_pready, expected));
    model.apb_read(value, known);
    if (((apb_prdata ^ value) & known) !== '0)
      fail($sformatf("apb_prdata is %h, the model expects %h (known bits %h)", apb_prdata, value, known));
    expected = model.apb_error();
    if (!flag_matches(expected, apb_pslverr))
      fail($sformatf("apb_pslverr is %b, the model expects %0d", apb_pslverr, expected));
  endfunction

  task automatic drive_apb();
    apb_request_t request;
    apb_result_t result;
    if (apb_state == APB_SETUP) begin
      apb_penable = 1'b1;
      apb_state = APB_ACCESS;
      apb_wait = 0;
    end else if (apb_state == APB_ACCESS) begin
      apb_wait++;
    end
    if (apb_state == APB_ACCESS) begin
      if (apb_pready === 1'b1) begin
        result.data = apb_prdata;
        result.error = apb_pslverr;
        result.setup_cycle = apb_setup_cycle;
        result.done_cycle = pcycle;
        apb_results.push_back(result);
        apb_completed++;
        apb_state = APB_IDLE;
      end else if (apb_wait > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %h never completed", apb_paddr));
        result.data = '0;
        result.error = 1'b1;
        result.setup_cycle = apb_setup_cycle;
        result.done_cycle = -1;
        apb_results.push_back(result);
        apb_completed++;
        apb_state = APB_IDLE;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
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
      apb_setup_cycle = pcycle;
      apb_setup_times.push_back($realtime + PCLK_PERIOD / 2.0);
      apb_started++;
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
    request.address = APB_ADDR_BITS'(address);
    request.data = data;
    apb_queue.push_back(request);
    apb_issued++;
  endtask

  task automatic apb_write(int address, bit [APB_DATA_BITS-1:0] data);
    apb_push(1'b1, address, data);
  endtask

  task automatic apb_read(int address);
    apb_push(1'b0, address, '0);
  endtask

  task automatic apb_finish();
    wait (apb_completed == apb_issued);
  endtask

  task automatic apb_check_read(int address, bit [APB_DATA_BITS-1:0] expected, string what);
    apb_read(address);
    apb_finish();
    checks++;
    if (apb_results[apb_issued - 1].data !== expected || apb_results[apb_issued - 1].error !== 1'b0)
      fail($sformatf("%s: read of %h gave %h (error %b), expected %h", what, address,
                     apb_results[apb_issued - 1].data, apb_results[apb_issued - 1].error, expected));
  endtask

  // transfers checked together once they have completed
  typedef struct {
    int index;
    bit write;
    int address;
    bit [APB_DATA_BITS-1:0] data;
    bit error;
  } apb_expected_t;

  apb_expected_t apb_expected [$];

  task automatic apb_expect(bit write, int address, bit [APB_DATA_BITS-1:0] data, bit error);
    apb_expected.push_back('{apb_issued, write, address, data, error});
    apb_push(write, address, data);
  endtask

  task automatic apb_check_expected(string what);
    apb_result_t result;
    apb_finish();
    foreach (apb_expected[i]) begin
      result = apb_results[apb_expected[i].index];
      checks++;
      if (result.error !== apb_expected[i].error)
        fail($sformatf("%s: %s of %h answered with error %b", what, apb_expected[i].write ? "write" : "read",
                       apb_expected[i].address, result.error));
      else if (!apb_expected[i].write && result.data !== apb_expected[i].data)
        fail($sformatf("%s: read of %h gave %h, expected %h", what, apb_expected[i].address, result.data,
                       apb_expected[i].data));
    end
    apb_expected.delete();
  endtask

  // write and its first xclk edge
  task automatic apb_write_edge(int address, bit [APB_DATA_BITS-1:0] data, output int first_edge);
    int id = apb_issued;
    apb_write(address, data);
    wait (apb_started > id);
    while (last_xclk_edge_time < apb_setup_times[id])
      @(x_edge);
    first_edge = cycle - 1;
  endtask

  task automatic xwait(int cycles);
    repeat (cycles) @(x_edge);
  endtask

  task automatic pwait(int cycles);
    repeat (cycles) @(p_edge);
  endtask

  task automatic wait_until_cycle(int at);
    while (cycle <= at)
      @(x_edge);
  endtask

  task automatic wait_pclk_edge(int edge_number);
    while (pcycle <= edge_number)
      @(p_edge);
  endtask

  // Resets change at xclk falling edges, which no pclk edge meets.
  task automatic reset_both();
    @(negedge xclk);
    xrst_n = 1'b0;
    presetn = 1'b0;
    pwait(6);
    @(negedge xclk);
    presetn = 1'b1;
    repeat (3) @(negedge xclk);
    xrst_n = 1'b1;
    pwait(6);
    @(x_edge);
  endtask

  task automatic pulse_xreset(int length, output int asserted_edge, output int released_edge);
    @(negedge xclk);
    xrst_n = 1'b0;
    asserted_edge = cycle;
    repeat (length) @(negedge xclk);
    xrst_n = 1'b1;
    released_edge = cycle;
  endtask

  task automatic preset_assert(output int asserted_edge);
    @(negedge xclk);
    presetn = 1'b0;
    asserted_edge = pcycle;
  endtask

  task automatic preset_release(output int released_edge);
    @(negedge xclk);
    presetn = 1'b1;
    released_edge = pcycle;
  endtask

  task automatic set_rates(int rate);
    for (int k = 0; k < TILES; k++)
      tx_rate[k] = rate;
  endtask

  task automatic clear_all_errors();
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h08, 32'hff);
    apb_finish();
    pwait(10);
  endtask

  task automatic finish_run();
    if (checks == 0)
      fail("no output was checked");
    if (errors > 0) begin
      $display("BENCH FAIL %0d mismatches in test=%s", errors, test_name);
      $error("exchange_spine_tb: %0d mismatches", errors);
    end else begin
      $display("test=%s: %0d xclk cycles, %0d checks", test_name, cycle, checks);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // full exchange workload
  task automatic test_workload();
    real throughput;
    int hop;
    bit hop_consistent;
    set_rates(100);
    phase_level = 1'b1;
    xwait(LONGEST + 20);
    measuring = 1'b1;
    xwait(WORKLOAD_CYCLES);
    measuring = 1'b0;
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 20);

    throughput = measured_cycles > 0 ? 100.0 * real'(received_words) / real'(measured_cycles * TILES) : 0.0;
    hop = stacked_latency[1] - local_latency_max;
    hop_consistent = stacked_consistent && local_latency_min == local_latency_max && stacked_latency[1] > 0;
    for (int h = 2; h < SLICES; h++)
      if (stacked_latency[h] > 0 && stacked_latency[h] - stacked_latency[h - 1] != hop)
        hop_consistent = 1'b0;
    if (!hop_consistent)
      fail("hop latency differs between hops or was not measured");
    if (turn_extra != 1)
      fail($sformatf("a turn added %0d cycles, expected 1", turn_extra));
    $display("turn latency %0d", turn_extra);
    $display("FIGURE receive_throughput_pct %0.1f", throughput);
    $display("FIGURE local_latency_cycles %0d", local_latency_max);
    $display("FIGURE hop_latency_cycles %0d", hop);
  endtask

  // hop distances
  task automatic test_hops();
    int at;
    int start;
    int source;
    int chosen;
    int delay;
    set_rates(0);
    phase_level = 1'b1;
    xwait(4);

    // select sweep
    for (int i = 0; i < SELECTS + LONGEST; i++) begin
      at = cycle + 8;
      for (int k = 0; k < TILES; k++) begin
        plan_transmit(at, k, 1'b1, tag(k, at));
        if (i < SELECTS)
          plan_select_at(at, k, (k + i) % SELECTS);
      end
      xwait(1);
    end

    // single words
    set_rates(100);
    for (source = 0; source < TILES; source++) begin
      start = cycle + 12;
      for (int x = start - 10; x <= start + 12; x++)
        plan_transmit(x, source, x == start, tag(source, x));
      for (int r = 0; r < TILES; r++) begin
        chosen = select_for(r, source);
        delay = delay_for(r, source);
        for (int x = start - 1; x <= start + 12; x++)
          plan_select_at(x, r, chosen);
        plan_expect(start + delay + 1, r, 1'b0, '0);
        plan_expect(start + delay + 2, r, 1'b1, tag(source, start));
        plan_expect(start + delay + 3, r, 1'b0, '0);
      end
      xwait(14);
    end
    xwait(30);
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
  endtask

  // exchange phase window
  task automatic test_window();
    int lengths [4] = '{1, 2, 5, 33};
    int phase_start;
    int first;
    int last;
    int sender = 30;
    int disabled = 31;
    int receiver = 20;
    int chosen;
    set_rates(50);
    chosen = select_for(receiver, sender);
    if (chosen != 62 || delay_for(receiver, sender) != 9)
      fail("the bench computes the longest path wrongly");
    apb_write(3 << 8 | 8'h04, 32'h7f);
    apb_finish();
    pwait(2);

    foreach (lengths[i]) begin
      phase_start = cycle + 6;
      first = phase_start + 2;
      last = phase_start + lengths[i] + 1;
      for (int x = phase_start; x < phase_start + lengths[i]; x++)
        plan_phase_at(x, 1'b1);
      for (int x = first - 3; x <= last + 3; x++) begin
        plan_transmit(x, sender, x == first - 1 || x == first || x == last || x == last + 1, tag(sender, x));
        plan_transmit(x, disabled, x == first - 1 || x == last + 1, tag(disabled, x));
      end
      plan_select_at(first + 8, receiver, chosen);
      plan_select_at(first + 9, receiver, chosen);
      plan_select_at(last + 9, receiver, chosen);
      plan_select_at(last + 10, receiver, chosen);
      plan_expect(first + 10, receiver, 1'b0, '0);
      plan_expect(first + 11, receiver, 1'b1, tag(sender, first));
      plan_expect(last + 11, receiver, 1'b1, tag(sender, last));
      plan_expect(last + 12, receiver, 1'b0, '0);
      for (int k = 0; k < TILES; k++)
        plan_quiet(k, last + 12, last + 14, last + 20);
      wait_until_cycle(last + 20);
      xwait(random_below(30));
    end
    apb_check_read(3 << 8 | 8'h08, 32'h0, "transmits outside the phase on a disabled lane");

    // refused inside the phase
    phase_start = cycle + 6;
    for (int x = phase_start; x < phase_start + 5; x++)
      plan_phase_at(x, 1'b1);
    for (int x = phase_start; x < phase_start + 12; x++)
      plan_transmit(x, disabled, x == phase_start + 3, tag(disabled, x));
    xwait(40);
    pwait(4);
    apb_check_read(3 << 8 | 8'h08, 32'h80, "transmit inside the phase on a disabled lane");
    apb_write(3 << 8 | 8'h08, 32'h80);
    apb_check_read(3 << 8 | 8'h08, 32'h0, "read right after the clear");
    apb_write(3 << 8 | 8'h04, 32'hff);
    apb_finish();

    // random phases
    for (int i = 0; i < 24; i++) begin
      phase_level = 1'b1;
      xwait(1 + random_below(60));
      phase_level = 1'b0;
      xwait(random_below(i % 3 == 0 ? 60 : DRAIN_CYCLES));
    end
    xwait(80);
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'h0, "valid errors after phases with every lane enabled");
  endtask

  // lane enables in mid-traffic
  task automatic test_lanes();
    int first_edge;
    int second_edge;
    int phase_end;
    int phase_again;
    set_rates(100);
    phase_level = 1'b1;
    select_pin[0] = select_for(0, 19);
    select_pin[21] = select_for(21, 19);
    select_pin[60] = select_for(60, 19);
    xwait(30);

    // lane disabled
    apb_write_edge(2 << 8 | 8'h04, 32'hf7, first_edge);
    plan_quiet(19, first_edge + 4, first_edge + 4, first_edge + 1000);
    xwait(150);
    apb_check_read(2 << 8 | 8'h08, 32'h08, "valid error of a lane disabled while transmitting");

    // lane enabled again
    apb_write_edge(2 << 8 | 8'h04, 32'hff, second_edge);
    plan_quiet(19, first_edge + 4, first_edge + 4, second_edge + 2);
    xwait(100);
    apb_write(2 << 8 | 8'h08, 32'h08);
    apb_check_read(2 << 8 | 8'h08, 32'h0, "read right after the clear");

    // enabled again in the compute phase
    apb_write_edge(5 << 8 | 8'h04, 32'hdf, first_edge);
    plan_quiet(45, first_edge + 4, first_edge + 4, first_edge + 1000);
    xwait(40);
    phase_level = 1'b0;
    phase_end = cycle + 1;
    for (int k = 0; k < TILES; k++)
      if (k != 45)
        plan_quiet(k, phase_end + 12, phase_end + 14, phase_end + 1000);
    xwait(40);
    apb_write_edge(5 << 8 | 8'h04, 32'hff, second_edge);
    xwait(120);
    phase_level = 1'b1;
    phase_again = cycle + 2;
    for (int k = 0; k < TILES; k++)
      quiet_to[k] = phase_again;
    xwait(100);

    // walking disable
    for (int t = 0; t < T; t++) begin
      for (int j = 0; j < SLICES; j++)
        apb_write(j << 8 | 8'h04, ~(32'h1 << t) & 32'hff);
      apb_finish();
      xwait(30);
    end
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, 32'hff);
    apb_finish();
    xwait(30);
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'hff, "valid errors of lanes disabled in turn");
    clear_all_errors();

    // several lanes at once
    apb_write_edge(7 << 8 | 8'h04, 32'h5a, first_edge);
    xwait(60);
    apb_write_edge(7 << 8 | 8'h04, 32'ha5, second_edge);
    xwait(60);
    apb_write(7 << 8 | 8'h04, 32'hff);
    apb_finish();
    xwait(60);
    apb_check_read(7 << 8 | 8'h08, 32'hff, "valid errors of lanes disabled in turn");
    clear_all_errors();
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'h0, "valid errors after the clears");
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
  endtask

  // valid errors and clears
  task automatic test_errors();
    int edge_at;
    int first_write;
    int tile = 9;
    set_rates(100);
    tx_rate[tile] = 0;
    phase_level = 1'b1;
    apb_write(1 << 8 | 8'h04, 32'hfd);
    apb_finish();
    pwait(2);

    // single-cycle error
    plan_transmit(cycle + 4, tile, 1'b1, tag(tile, cycle + 4));
    pwait(4);
    apb_check_read(1 << 8 | 8'h08, 32'h02, "single-cycle valid error");

    // clear and back-to-back reads
    apb_write(1 << 8 | 8'h08, 32'h02);
    for (int i = 0; i < 8; i++)
      apb_read(1 << 8 | 8'h08);
    apb_finish();
    for (int i = 0; i < 8; i++) begin
      checks++;
      if (apb_results[apb_issued - 8 + i].data !== 32'h0)
        fail($sformatf("read %0d after the clear gave %h", i, apb_results[apb_issued - 8 + i].data));
    end
    pwait(10);
    apb_check_read(1 << 8 | 8'h08, 32'h0, "error bit after its clear ended");

    // set and clear together
    plan_transmit(cycle + 4, tile, 1'b1, tag(tile, cycle + 4));
    pwait(4);
    apb_check_read(1 << 8 | 8'h08, 32'h02, "valid error before the clear");
    apb_write_edge(1 << 8 | 8'h08, 32'h02, edge_at);
    plan_transmit(edge_at + 2, tile, 1'b1, tag(tile, edge_at + 2));
    apb_finish();
    pwait(10);
    apb_check_read(1 << 8 | 8'h08, 32'h02, "set and clear in the same cycle");

    // error inside the handshake
    apb_write_edge(1 << 8 | 8'h08, 32'h02, edge_at);
    plan_transmit(edge_at + 8, tile, 1'b1, tag(tile, edge_at + 8));
    apb_write(1 << 8 | 8'h08, 32'h02);
    apb_check_read(1 << 8 | 8'h08, 32'h0, "read during the handshake");
    pwait(10);
    apb_check_read(1 << 8 | 8'h08, 32'h02, "error after a clear with a second clear ignored");

    // second clear at each point of the handshake
    for (int delay = 2; delay <= 7; delay++) begin
      plan_transmit(cycle + 4, tile, 1'b1, tag(tile, cycle + 4));
      pwait(4);
      apb_check_read(1 << 8 | 8'h08, 32'h02, "valid error before the clear");
      apb_write_edge(1 << 8 | 8'h08, 32'h02, edge_at);
      first_write = pcycle - 1;
      plan_transmit(edge_at + 8, tile, 1'b1, tag(tile, edge_at + 8));
      wait_pclk_edge(first_write + delay - 1);
      apb_write(1 << 8 | 8'h08, 32'h02);
      pwait(12);
      apb_read(1 << 8 | 8'h08);
      apb_write(1 << 8 | 8'h08, 32'h02);
      pwait(12);
    end

    // errors around the clear
    apb_write_edge(1 << 8 | 8'h08, 32'h02, edge_at);
    for (int x = edge_at + 1; x <= edge_at + 3; x++)
      plan_transmit(x, tile, 1'b1, tag(tile, x));
    pwait(10);
    apb_check_read(1 << 8 | 8'h08, 32'h02, "errors around the clear");
    apb_write(1 << 8 | 8'h08, 32'h02);
    pwait(10);
    apb_check_read(1 << 8 | 8'h08, 32'h0, "clear without a new error");

    // partial clear
    for (int t = 0; t < T; t++)
      tx_rate[5 * T + t] = 0;
    apb_write(5 << 8 | 8'h04, 32'h00);
    apb_finish();
    pwait(2);
    for (int x = cycle + 4; x < cycle + 14; x++)
      for (int t = 0; t < T; t++)
        plan_transmit(x, 5 * T + t, 1'b1, tag(5 * T + t, x));
    pwait(4);
    apb_check_read(5 << 8 | 8'h08, 32'hff, "valid errors of a whole slice");
    apb_write(5 << 8 | 8'h08, 32'h5a);
    pwait(10);
    apb_check_read(5 << 8 | 8'h08, 32'ha5, "part of a slice cleared");
    apb_write(5 << 8 | 8'h08, 32'ha5);
    apb_write(5 << 8 | 8'h04, 32'hff);
    pwait(10);
    apb_check_read(5 << 8 | 8'h08, 32'h0, "rest of the slice cleared");

    // every error bit
    set_rates(0);
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, 32'h00);
    apb_finish();
    pwait(2);
    for (int k = 0; k < TILES; k++)
      plan_transmit(cycle + 4, k, 1'b1, tag(k, cycle + 4));
    pwait(4);
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'hff, "valid errors of every lane");
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h08, 32'hff);
    pwait(10);
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'h0, "every lane's error bit cleared");
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, j == 1 ? 32'hfd : 32'hff);
    apb_finish();
    set_rates(100);
    tx_rate[tile] = 0;

    // compute phase transmits
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
    for (int x = cycle + 4; x < cycle + 40; x++)
      plan_transmit(x, tile, 1'b1, tag(tile, x));
    xwait(50);
    pwait(4);
    apb_check_read(1 << 8 | 8'h08, 32'h0, "transmits on a disabled lane in the compute phase");
    apb_write(1 << 8 | 8'h04, 32'hff);
    apb_finish();
  endtask

  // back-to-back APB transfers
  task automatic test_apb();
    int base;
    int address;
    int offsets [8] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h01, 8'h06, 8'h0b, 8'hfc};
    bit [APB_DATA_BITS-1:0] value;
    set_rates(60);
    phase_level = 1'b1;
    xwait(20);

    for (int j = 0; j < SLICES; j++) begin
      base = j << 8;
      value = random32() | 32'h0000_00f0;
      apb_read(base | 8'h00);
      apb_read(base | 8'h04);
      apb_write(base | 8'h04, value);
      apb_read(base | 8'h04);
      apb_read(base | 8'h08);
      apb_write(base | 8'h00, random32());
      apb_read(base | 8'h03);
      apb_read(base | 8'h07);
      apb_write(base | 8'h0c, random32());
      apb_read(base | 8'h0c);
      apb_read(base | 8'hfc);
      apb_write(base | 8'h04, 32'hff);
      apb_finish();
      checks += 3;
      if (apb_results[apb_issued - 12].data !== slice_id_value(j))
        fail($sformatf("SLICE_ID of slice %0d reads %h", j, apb_results[apb_issued - 12].data));
      if (apb_results[apb_issued - 9].data !== {24'h0, value[7:0]})
        fail($sformatf("LANE_EN of slice %0d reads %h after writing %h", j, apb_results[apb_issued - 9].data, value));
      if (apb_results[apb_issued - 6].data !== slice_id_value(j))
        fail($sformatf("SLICE_ID of slice %0d reads %h after a write", j, apb_results[apb_issued - 6].data));
      for (int i = 1; i <= 12; i++)
        if (apb_results[apb_issued - i].error !== 1'b0)
          fail($sformatf("apb_pslverr on a transfer to slice %0d", j));
    end

    for (int n = SLICES; n < SPINE_PAGE; n++) begin
      apb_read(n << 8 | offsets[n % 8]);
      apb_write(n << 8 | 8'h04, 32'h0);
    end
    apb_finish();
    for (int i = 1; i <= 2 * (SPINE_PAGE - SLICES); i++) begin
      checks++;
      if (apb_results[apb_issued - i].error !== 1'b1 || apb_results[apb_issued - i].data !== 32'h0)
        fail($sformatf("unmapped transfer answered %h with error %b", apb_results[apb_issued - i].data,
                       apb_results[apb_issued - i].error));
    end
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h04, 32'hff, "LANE_EN after writes to unmapped slice numbers");

    // spine page
    foreach (offsets[i]) begin
      apb_expect(1'b0, SPINE_PAGE << 8 | offsets[i], offsets[i] < 4 ? spine_id_value() : 32'h0, 1'b0);
      apb_expect(1'b1, SPINE_PAGE << 8 | offsets[i], random32(), 1'b0);
    end
    apb_expect(1'b0, SPINE_PAGE << 8 | 8'h80, 32'h0, 1'b0);
    apb_expect(1'b0, 0 << 8 | 8'h00, slice_id_value(0), 1'b0);
    apb_expect(1'b0, SPINE_PAGE << 8 | 8'h02, spine_id_value(), 1'b0);
    apb_expect(1'b0, SLICES << 8 | 8'h00, 32'h0, 1'b1);
    apb_expect(1'b0, SPINE_PAGE << 8 | 8'h00, spine_id_value(), 1'b0);
    apb_check_expected("spine page");
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h04, 32'hff, "LANE_EN after writes to the spine page");

    // random mix
    for (int i = 0; i < 300; i++) begin
      address = random_below(16) << 8 | offsets[random_below(8)];
      if (random_below(100) < 30) begin
        value = random_below(4) == 0 ? random32() : 32'hff;
        apb_write(address, value);
      end else begin
        apb_read(address);
      end
      if (random_below(100) < 10) begin
        apb_finish();
        pwait(random_below(3));
      end
    end
    apb_finish();
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, 32'hff);
    apb_finish();
    clear_all_errors();
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
  endtask

  // transmit after an xrst_n release
  task automatic plan_after_xreset(int at, bit accepted, int skip_a, int skip_b);
    for (int k = 0; k < TILES; k++) begin
      plan_transmit(at, k, 1'b1, tag(k, at));
      plan_select_at(at, k, k % T);
      plan_expect(at + 2, k, accepted && k != skip_a && k != skip_b, tag(k, at));
    end
  endtask

  // xrst_n alone
  task automatic test_xreset();
    int asserted_edge;
    int released_edge;
    set_rates(100);
    tx_rate[1] = 0;
    tx_rate[42] = 0;
    phase_level = 1'b1;
    apb_write(5 << 8 | 8'h04, 32'hfb);
    apb_write(0 << 8 | 8'h04, 32'hfd);
    apb_finish();
    pwait(2);
    plan_transmit(cycle + 4, 1, 1'b1, tag(1, cycle + 4));
    pwait(4);
    apb_check_read(0 << 8 | 8'h08, 32'h02, "valid error before the reset");

    // reset during a clear
    apb_write(0 << 8 | 8'h08, 32'h02);
    wait (apb_started == apb_issued);
    pulse_xreset(8, asserted_edge, released_edge);
    for (int k = 0; k < TILES; k++)
      plan_quiet(k, asserted_edge + 3, asserted_edge + 1000, released_edge + 6);
    plan_after_xreset(released_edge + 4, 1'b0, -1, -1);
    plan_after_xreset(released_edge + 5, 1'b1, 1, 42);
    plan_transmit(released_edge + 5, 42, 1'b0, '0);
    plan_transmit(released_edge + 5, 1, 1'b0, '0);
    xwait(40);
    pwait(10);
    apb_check_read(0 << 8 | 8'h08, 32'h0, "error bit after xrst_n with a clear in progress");
    apb_check_read(5 << 8 | 8'h08, 32'h0, "transmit on a disabled lane in the cycle before the first accepted one");
    apb_check_read(5 << 8 | 8'h04, 32'hfb, "LANE_EN kept through xrst_n");

    // exchange_en around the release
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 4);
    pulse_xreset(5, asserted_edge, released_edge);
    plan_phase_at(released_edge + 2, 1'b1);
    plan_phase_at(released_edge + 3, 1'b0);
    for (int x = released_edge + 4; x < released_edge + 30; x++)
      plan_phase_at(x, 1'b1);
    plan_after_xreset(released_edge + 4, 1'b0, -1, -1);
    plan_after_xreset(released_edge + 5, 1'b0, -1, -1);
    plan_after_xreset(released_edge + 6, 1'b1, 1, 42);
    plan_transmit(released_edge + 4, 42, 1'b1, tag(42, released_edge + 4));
    plan_transmit(released_edge + 5, 42, 1'b1, tag(42, released_edge + 5));
    xwait(20);
    phase_level = 1'b1;
    xwait(20);
    pwait(4);
    apb_check_read(5 << 8 | 8'h08, 32'h04, "transmit on a disabled lane in the first accepted cycle");

    // Gates are open while reset is asserted, so in a reset during the compute phase
    // the receive data registers follow the changing transmit data.
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
    fork
      pulse_xreset(20, asserted_edge, released_edge);
      begin
        xwait(5);
        for (int k = 0; k < TILES; k++)
          rx_changes[k] = 0;
        xwait(12);
        for (int k = 0; k < TILES; k++) begin
          checks++;
          if (k != 1 && k != 42 && rx_changes[k] == 0)
            fail($sformatf("tile_rx_data of tile %0d held through a reset in the compute phase", k));
        end
      end
    join
    xwait(20);
    phase_level = 1'b1;

    // long reset with APB reads
    apb_write(5 << 8 | 8'h08, 32'h04);
    pwait(10);
    fork
      pulse_xreset(60, asserted_edge, released_edge);
      begin
        xwait(10);
        apb_check_read(5 << 8 | 8'h04, 32'hfb, "LANE_EN read during xrst_n");
        apb_check_read(5 << 8 | 8'h08, 32'h0, "VALID_ERR read during xrst_n");
      end
    join
    apb_write(5 << 8 | 8'h04, 32'hff);
    apb_write(0 << 8 | 8'h04, 32'hff);
    apb_finish();
    set_rates(100);
    xwait(200);
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
  endtask

  // presetn alone
  task automatic test_preset();
    int asserted_edge;
    int released_edge;
    int id;
    set_rates(100);
    phase_level = 1'b1;
    apb_write(0 << 8 | 8'h04, 32'hf7);
    apb_write(7 << 8 | 8'h04, 32'hef);
    apb_finish();
    pwait(4);
    apb_check_read(7 << 8 | 8'h08, 32'h10, "valid error before presetn");

    // transfer started in reset
    preset_assert(asserted_edge);
    pwait(3);
    id = apb_issued;
    apb_read(7 << 8 | 8'h04);
    pwait(3);
    preset_release(released_edge);
    apb_finish();
    checks++;
    if (apb_results[id].done_cycle != released_edge + 5 || apb_results[id].data !== 32'hff)
      fail($sformatf("transfer started in reset completed at pclk edge %0d with %h, expected edge %0d with ff",
                     apb_results[id].done_cycle, apb_results[id].data, released_edge + 5));
    xwait(50);
    apb_check_read(7 << 8 | 8'h08, 32'h10, "valid error kept through presetn");
    apb_check_read(0 << 8 | 8'h08, 32'h08, "valid error kept through presetn");

    // setup one edge early
    preset_assert(asserted_edge);
    pwait(4);
    preset_release(released_edge);
    wait_pclk_edge(released_edge + 2);
    id = apb_issued;
    apb_read(12 << 8);
    apb_finish();
    checks++;
    if (apb_results[id].setup_cycle != released_edge + 3 || apb_results[id].done_cycle != released_edge + 5 ||
        apb_results[id].error !== 1'b1)
      fail($sformatf("unmapped transfer set up at edge %0d completed at %0d with error %b, expected %0d, %0d, 1",
                     apb_results[id].setup_cycle, apb_results[id].done_cycle, apb_results[id].error,
                     released_edge + 3, released_edge + 5));

    // setup at the first edge
    preset_assert(asserted_edge);
    pwait(4);
    preset_release(released_edge);
    wait_pclk_edge(released_edge + 3);
    id = apb_issued;
    apb_read(3 << 8);
    apb_read(3 << 8 | 8'h04);
    apb_finish();
    checks++;
    if (apb_results[id].setup_cycle != released_edge + 4 || apb_results[id].done_cycle != released_edge + 5 ||
        apb_results[id].data !== slice_id_value(3))
      fail($sformatf("transfer set up at edge %0d completed at %0d with %h, expected %0d, %0d",
                     apb_results[id].setup_cycle, apb_results[id].done_cycle, apb_results[id].data,
                     released_edge + 4, released_edge + 5));

    // spine page transfer started in reset
    preset_assert(asserted_edge);
    pwait(3);
    id = apb_issued;
    apb_read(SPINE_PAGE << 8);
    pwait(3);
    preset_release(released_edge);
    apb_finish();
    checks++;
    if (apb_results[id].done_cycle != released_edge + 5 || apb_results[id].data !== spine_id_value() ||
        apb_results[id].error !== 1'b0)
      fail($sformatf("spine page transfer started in reset completed at pclk edge %0d with %h (error %b), expected edge %0d with %h",
                     apb_results[id].done_cycle, apb_results[id].data, apb_results[id].error, released_edge + 5,
                     spine_id_value()));

    // reset during a clear
    apb_write(0 << 8 | 8'h04, 32'hf7);
    apb_finish();
    xwait(30);
    tx_rate[3] = 0;
    xwait(10);
    apb_write(0 << 8 | 8'h08, 32'h08);
    wait (apb_started == apb_issued);
    preset_assert(asserted_edge);
    pwait(3);
    preset_release(released_edge);
    pwait(12);
    apb_write(0 << 8 | 8'h08, 32'h08);
    pwait(10);
    apb_check_read(0 << 8 | 8'h08, 32'h0, "clear after presetn");
    clear_all_errors();
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'h0, "valid errors after the clears");
    tx_rate[3] = 100;
    xwait(100);
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
  endtask

  // Outside the specification, scan_mode goes low over exactly the xclk falling edge at
  // which the third stage first holds the fall of the internal scan enable, the edge
  // that would start the capture, and high again before the next one.
  task automatic pulse_scan_mode();
    repeat (2) @(negedge xclk);
    #(0.1);
    scan_mode = 1'b0;
    @(negedge xclk);
    #(0.1);
    scan_mode = 1'b1;
  endtask

  // shift frames
  task automatic scan_window(int length, bit count_it, bit with_reset, bit with_pulse);
    int earlier;
    int low;
    int high;
    earlier = pulse_count;
    @(negedge tclk);
    scan_en = 1'b1;
    pulses_allowed = 1'b1;

    // The RTL has no chains, so a reset held through the shift reaches every reset
    // register, and a single edge after it leaves them all in reset.
    if (with_pulse)
      xrst_n = 1'b0;
    repeat (length) @(posedge tclk);
    @(negedge tclk);
    scan_en = 1'b0;
    pulses_allowed = 1'b0;
    pulses_allowed_until = $realtime + 4.0 * TCLK_PERIOD;

    // xrst_n is released where the internal scan enable falls, so that a capture pulse
    // before that leaves the synchronizer in reset. No frame starts after the second
    // tclk rise from here.
    if (with_reset) begin
      xrst_n = 1'b0;
      repeat (2) @(posedge tclk);
      #(0.1);
      #(phase_rise_time + 4.5 * TCLK_PERIOD - $realtime);
      xrst_n = 1'b1;
      if (with_pulse)
        pulse_scan_mode();
      repeat (20) @(posedge tclk);
    end else begin
      repeat (24) @(posedge tclk);
    end
    low = (length + 2) / 4 > 1 ? (length + 2) / 4 : 1;
    high = (length + 4) / 4;
    if (count_it) begin
      checks++;
      if (pulse_count - earlier < low || pulse_count - earlier > high)
        fail($sformatf("scan_en high for %0d tclk edges gave %0d frames, expected %0d to %0d",
                       length, pulse_count - earlier, low, high));
    end
  endtask

  // The shift leaves chain data in the reset, phase, drain and lane registers, so the
  // capture pulses that reach the receive registers depend on the chains. The reset
  // synchronizer is on no chain: after two pulses it has released and the reset registers
  // behind it still hold reset, so every tile's own word first arrives at the fifth edge.
  // After the single edge of a scan_mode pulse it has taken one stage, and the first word
  // arrives at the sixth.
  localparam int RELEASE_EDGES = 5;
  localparam int RELEASE_WATCH = 8;

  task automatic release_after_capture(int length, int first_words);
    logic [TILES-1:0] expected;
    bit wrong = 1'b0;
    pwait(4);
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, 32'hff);
    apb_finish();

    @(negedge xclk);
    scan_mode = 1'b0;
    for (int edge_number = 1; edge_number <= RELEASE_WATCH; edge_number++) begin
      @(negedge xclk);
      expected = edge_number >= first_words ? '1 : '0;
      checks++;
      if (tile_rx_valid !== expected && !wrong) begin
        wrong = 1'b1;
        fail($sformatf("after a shift of %0d tclk edges and its capture, tile_rx_valid is %h at xclk edge %0d in func, expected the first words at edge %0d",
                       length, tile_rx_valid, edge_number, first_words));
      end
    end

    @(negedge xclk);
    scan_mode = 1'b1;
    repeat (8) @(posedge tclk);
  endtask

  // capture mode
  task automatic capture_mode();
    set_rates(100);
    phase_level = 1'b1;
    xwait(40);
    @(negedge xclk);
    scan_mode = 1'b1;
    xclk_held = 1'b1;
    score_from = 32'h7fff_ffff;
    for (int j = 0; j < SLICES; j++) begin
      apb_read(j << 8);
      apb_write(j << 8 | 8'h04, 32'h3c);
      apb_read(j << 8 | 8'h04);
      apb_read(j << 8 | 8'h08);
    end
    apb_read(9 << 8);
    apb_finish();
    xwait(20);

    // A scan_en pulse inside the high half of tclk starts no frame, and pclk is low
    // throughout it, so no register is clocked while scan enable is high.
    inputs_held = 1'b1;
    xwait(2);
    receive_judged = 1'b0;
    @(negedge pclk);
    @(posedge tclk);
    #0.1;
    scan_en = 1'b1;
    #(1.05);
    scan_en = 1'b0;
    xwait(40);
    repeat (2)
      model.xclk_edge(xrst_n, exchange_en, tile_tx_valid, tile_tx_data, tile_rx_sel);
    receive_judged = 1'b1;
    xwait(20);
    inputs_held = 1'b0;
    xwait(20);
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h04, 32'h3c, "LANE_EN written in capture mode");

    @(negedge xclk);
    scan_mode = 1'b0;
    xclk_held = 1'b0;
    score_from = cycle + LONGEST + 4;
    xwait(60);
    for (int j = 0; j < SLICES; j++)
      apb_write(j << 8 | 8'h04, 32'hff);
    apb_finish();
    clear_all_errors();
    for (int j = 0; j < SLICES; j++)
      apb_check_read(j << 8 | 8'h08, 32'h0, "valid errors after the clears");
  endtask

  // Shift windows ending at each point of a frame, each with a reset carried through its
  // capture, then the first words after scan_mode falls. A scan_mode pulse over the
  // capture's start leaves one xclk edge in place of the two pulses.
  task automatic capture_windows(int first_length, int last_length, bit with_pulse);
    int earlier;
    int edges_allowed = with_pulse ? 1 : 2;
    set_rates(100);
    phase_level = 1'b1;
    score_from = 32'h7fff_ffff;
    for (int k = 0; k < TILES; k++)
      select_pin[k] = k % T;
    for (int length = first_length; length <= last_length; length++) begin
      earlier = capture_edges;
      capture_watch = 1'b1;
      scan_window(length, 1'b0, 1'b1, with_pulse);
      capture_watch = 1'b0;
      checks++;
      if (capture_edges - earlier > edges_allowed)
        fail($sformatf("receive outputs changed on %0d xclk edges after a shift, expected at most %0d",
                       capture_edges - earlier, edges_allowed));
      release_after_capture(length, with_pulse ? RELEASE_EDGES + 1 : RELEASE_EDGES);
    end
    for (int k = 0; k < TILES; k++)
      select_pin[k] = -1;
    set_rates(0);
    phase_level = 1'b0;
  endtask

  // The first xclk edge after scan_mode falls reaches the registers, so exchange_en
  // presented in that cycle opens the phase and transmits two cycles later are accepted.
  task automatic exchange_after_test();
    int first;
    set_rates(100);
    phase_level = 1'b0;
    for (int k = 0; k < TILES; k++)
      select_pin[k] = k % T;
    xwait(DRAIN_CYCLES + 10);
    @(negedge xclk);
    scan_mode = 1'b1;
    xclk_held = 1'b1;
    repeat (8) @(posedge tclk);
    xwait(8);

    @(x_edge);
    first = cycle;
    phase_level = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      for (int x = first; x <= first + 3; x++)
        plan_transmit(x, k, 1'b1, tag(k, x));
      plan_expect(first + 2, k, 1'b0, '0);
      plan_expect(first + 3, k, 1'b0, '0);
      plan_expect(first + 4, k, 1'b1, tag(k, first + 2));
      plan_expect(first + 5, k, 1'b1, tag(k, first + 3));
    end
    @(negedge xclk);
    scan_mode = 1'b0;
    xclk_held = 1'b0;
    xwait(40);
    phase_level = 1'b0;
    for (int k = 0; k < TILES; k++)
      select_pin[k] = -1;
    xwait(DRAIN_CYCLES + 10);
  endtask

  task automatic enter_test_mode();
    judging = 1'b0;
    repeat (8) @(posedge tclk);
    @(negedge xclk);
    scan_mode = 1'b1;
    repeat (8) @(posedge tclk);
  endtask

  task automatic leave_test_mode();
    @(negedge xclk);
    scan_mode = 1'b0;
    tclk_running = 1'b0;
    repeat (4) @(negedge xclk);
    model.forget();
    judging = 1'b1;
    reset_both();
    score_from = cycle;
    set_rates(100);
    phase_level = 1'b1;
    xwait(200);
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
  endtask

  task automatic test_scan();
    int lengths [13] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 16, 31};
    tclk_running = 1'b1;
    repeat (8) @(posedge tclk);
    capture_mode();
    exchange_after_test();
    set_rates(0);
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);

    enter_test_mode();
    scan_watch = 1'b1;
    foreach (lengths[i])
      scan_window(lengths[i], 1'b1, 1'b0, 1'b0);

    // raised again during a frame
    for (int gap = 1; gap <= 3; gap++) begin
      @(negedge tclk);
      scan_en = 1'b1;
      pulses_allowed = 1'b1;
      repeat (6) @(posedge tclk);
      @(negedge tclk);
      scan_en = 1'b0;
      repeat (gap) @(posedge tclk);
      @(negedge tclk);
      scan_en = 1'b1;
      repeat (3) @(posedge tclk);
      @(negedge tclk);
      scan_en = 1'b0;
      pulses_allowed = 1'b0;
      pulses_allowed_until = $realtime + 4.0 * TCLK_PERIOD;
      repeat (24) @(posedge tclk);
    end
    capture_windows(9, 16, 1'b0);

    checks++;
    if (pulse_count < $size(lengths))
      fail($sformatf("only %0d shift pulses in the scan run", pulse_count));
    $display("shift_clk_out pulses %0d", pulse_count);
    scan_watch = 1'b0;
    leave_test_mode();
  endtask

  // scan_mode is static, so this run is not among the sign-off runs
  task automatic test_mode_pulse();
    tclk_running = 1'b1;
    repeat (8) @(posedge tclk);
    enter_test_mode();
    capture_windows(9, 16, 1'b1);
    leave_test_mode();
  endtask

  // random mix
  task automatic test_random();
    int action;
    int asserted_edge;
    int released_edge;
    int slice;
    tclk_running = 1'b1;
    set_rates(70);
    for (int i = 0; i < 70; i++) begin
      action = random_below(100);
      slice = random_below(SLICES);
      if (action < 25) begin
        phase_level = !phase_level;
      end else if (action < 40) begin
        apb_write(slice << 8 | 8'h04, random_below(3) == 0 ? random32() : 32'hff);
      end else if (action < 55) begin
        apb_read(slice << 8 | 8'h08);
        apb_read(random_below(16) << 8 | random_below(16) << 2);
      end else if (action < 63) begin
        apb_write(slice << 8 | 8'h08, random32());
        if (random_below(2) == 0)
          apb_read(slice << 8 | 8'h08);
      end else if (action < 73) begin
        for (int k = 0; k < TILES; k++)
          tx_rate[k] = random_below(4) == 0 ? 0 : (random_below(2) == 0 ? 100 : 40);
      end else if (action < 79) begin
        pulse_xreset(2 + random_below(40), asserted_edge, released_edge);
      end else if (action < 85) begin
        preset_assert(asserted_edge);
        xwait(12 + random_below(50));
        preset_release(released_edge);
      end else if (action < 92) begin
        for (int k = 0; k < TILES; k++)
          select_pin[k] = random_below(2) == 0 ? -1 : random_below(SELECTS);
      end
      xwait(20 + random_below(250));
    end
    apb_finish();
    phase_level = 1'b0;
    xwait(DRAIN_CYCLES + 10);
    tclk_running = 1'b0;
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shown_failures=%d", shown_failures));
    random_state = random_state ^ {32'h0, seed} ^ (64'(seed) << 40);
    for (int k = 0; k < TILES; k++) begin
      tx_rate[k] = 0;
      select_pin[k] = -1;
      quiet_from[k] = 0;
      quiet_hold_from[k] = 0;
      quiet_to[k] = -1;
      previous_rx_data[k] = '0;
      rx_changes[k] = 0;
    end
    for (int i = 0; i < PLAN; i++) begin
      plan_phase_set[i] = 1'b0;
      plan_phase[i] = 1'b0;
      for (int k = 0; k < TILES; k++) begin
        plan_tx_set[i][k] = 1'b0;
        plan_tx_valid[i][k] = 1'b0;
        plan_tx_data[i][k] = '0;
        plan_select_set[i][k] = 1'b0;
        plan_select[i][k] = '0;
        expect_set[i][k] = 1'b0;
        expect_valid[i][k] = 1'b0;
        expect_data[i][k] = '0;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      for (int k = 0; k < TILES; k++) begin
        history_valid[i][k] = 1'b0;
        history_data[i][k] = '0;
        history_select[i][k] = '0;
      end
    end
    for (int h = 0; h < SLICES; h++)
      stacked_latency[h] = -1;

    reset_both();
    case (test_name)
      "workload": test_workload();
      "hops": test_hops();
      "window": test_window();
      "lanes": test_lanes();
      "errors": test_errors();
      "apb": test_apb();
      "xreset": test_xreset();
      "preset": test_preset();
      "scan": test_scan();
      "mode_pulse": test_mode_pulse();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
