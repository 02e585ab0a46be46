// Shared by the capture benches, which declare the tester signals, the netlist's
// clocks and scan enable, the RTL instance `reference` with its own clocks, and
// draw_inputs. reference.svh comes from tests/scan/capture_chains.py.

localparam int WORD_BITS = 256;
localparam real REFERENCE_STEP = 0.01;

// The synchronizer stages are on no chain and load from chained registers at every
// phase 0 edge of the shift. The reference replays the last frames of each load, so
// that its synchronizers hold what those of the netlist hold when the capture starts.
localparam int SETTLE_FRAMES = 3;

// chain table
int chain_count;
int flop_count;
int register_count;
int variable_count;
int chain_phase [];
int chain_length [];
int chain_first [];
bit chain_out_inversion [];
int flop_register [];
int chain_of_flop [];
bit flop_inversion [];
bit flop_stored_inverted [];
int register_flop [];
int register_variable [];
int register_bit [];
string register_name [];
int variable_first [];
int longest = 0;

// expected state of every flip-flop (what it stores), in chain order
logic state [];
logic snapshot [];
logic deposit_value [];
logic captured_value [];
logic [WORD_BITS-1:0] reference_word;

int errors = 0;
int shown_errors = 40;
int capture_checks = 0;
int capture_errors = 0;
int shift_checks = 0;
int shift_errors = 0;
int capture_changes = 0;
int chain_capture_errors [];

// one register whose wrong captures are counted by name (+watch=NAME)
string watched = "";
int watched_register = -1;
int watched_errors = 0;

task automatic fail(string message);
  errors++;
  if (errors <= shown_errors) begin
    $display("%s ERROR %0t: %s", MESSAGE_PREFIX, $time, message);
  end
endtask

task automatic read_chains(int expected_chains);
  string path;
  int file;
  int count;
  int index;
  int phase;
  int length;
  int inversion;
  int flop = 0;
  if (!$value$plusargs("chains=%s", path)) begin
    $fatal(1, "no +chains=FILE");
  end
  file = $fopen(path, "r");
  if (file == 0) begin
    $fatal(1, "cannot read %s", path);
  end
  count = $fscanf(file, "%d %d %d %d", chain_count, flop_count, register_count, variable_count);
  if (count != 4 || chain_count != expected_chains || register_count != flop_count) begin
    $fatal(1, "%s lists %0d chains and %0d flops for %0d registers, expected %0d chains", path, chain_count,
           flop_count, register_count, expected_chains);
  end
  chain_phase = new[chain_count];
  chain_length = new[chain_count];
  chain_first = new[chain_count];
  chain_out_inversion = new[chain_count];
  chain_capture_errors = new[chain_count];
  flop_register = new[flop_count];
  chain_of_flop = new[flop_count];
  flop_inversion = new[flop_count];
  flop_stored_inverted = new[flop_count];
  register_flop = new[register_count];
  register_variable = new[register_count];
  register_bit = new[register_count];
  register_name = new[register_count];
  variable_first = new[variable_count + 1];
  for (int c = 0; c < chain_count; c++) begin
    if ($fscanf(file, "%d %d %d %d", index, phase, length, inversion) != 4 || index != c) begin
      $fatal(1, "%s: cannot read chain %0d", path, c);
    end
    chain_phase[c] = phase;
    chain_length[c] = length;
    chain_first[c] = flop;
    chain_out_inversion[c] = inversion[0];
    if (length > longest) begin
      longest = length;
    end
    for (int j = 0; j < length; j++) begin
      int stored_inverted;
      if ($fscanf(file, "%d %d %d", index, inversion, stored_inverted) != 3 || index < 0 ||
          index >= register_count) begin
        $fatal(1, "%s: cannot read flop %0d of chain %0d", path, j, c);
      end
      flop_register[flop] = index;
      chain_of_flop[flop] = c;
      flop_inversion[flop] = inversion[0];
      flop_stored_inverted[flop] = stored_inverted[0];
      register_flop[index] = flop;
      flop++;
    end
  end
  if (flop != flop_count) begin
    $fatal(1, "%s: the chains hold %0d flops, the head says %0d", path, flop, flop_count);
  end
  for (int r = 0; r < register_count; r++) begin
    if ($fscanf(file, "%d %d %s", register_variable[r], register_bit[r], register_name[r]) != 3 ||
        register_bit[r] >= WORD_BITS || (r > 0 && register_variable[r] < register_variable[r-1])) begin
      $fatal(1, "%s: cannot read register %0d", path, r);
    end
    if (r == 0 || register_variable[r] != register_variable[r-1]) begin
      variable_first[register_variable[r]] = r;
    end
  end
  variable_first[variable_count] = register_count;
  $fclose(file);
  if ($value$plusargs("watch=%s", watched)) begin
    foreach (register_name[r]) begin
      if (register_name[r] == watched) begin
        watched_register = r;
      end
    end
    if (watched_register < 0) begin
      $fatal(1, "+watch=%s names no register on the chains", watched);
    end
  end
  state = new[flop_count];
  snapshot = new[(SETTLE_FRAMES + 1) * flop_count];
  deposit_value = new[register_count];
  captured_value = new[register_count];
  foreach (state[f]) begin
    state[f] = 1'bx;
  end
endtask

// deposit and sample, one whole variable at a time, since a force may not take a
// bit of a variable
task automatic fill_word(int variable);
  for (int r = variable_first[variable]; r < variable_first[variable + 1]; r++) begin
    reference_word[register_bit[r]] = deposit_value[r];
  end
endtask

task automatic take_word(int variable);
  for (int r = variable_first[variable]; r < variable_first[variable + 1]; r++) begin
    captured_value[r] = reference_word[register_bit[r]];
  end
endtask

`define CAPTURE_DEPOSIT(index, path) \
  reference_word = reference.path; \
  fill_word(index); \
  force reference.path = reference_word; \
  release reference.path;

`define CAPTURE_SAMPLE(index, path) \
  reference_word = reference.path; \
  take_word(index);

`include "reference.svh"

// window state
int frame_in_window = 0;
int window = 0;
bit after_capture = 1'b0;
bit [SCAN_CHAINS-1:0] next_in;

task automatic compare_outputs();
  for (int c = 0; c < chain_count; c++) begin
    automatic int last = chain_first[c] + chain_length[c] - 1;
    automatic logic expected = ~state[last] ^ chain_out_inversion[c];
    automatic bit captured = after_capture && frame_in_window < chain_length[c];
    if (expected === 1'bx) begin
      continue;
    end
    if (captured) begin
      automatic int flop = last - frame_in_window;
      capture_checks++;
      if (scan_out[c] !== expected) begin
        automatic int r = flop_register[flop];
        capture_errors++;
        chain_capture_errors[c]++;
        if (r == watched_register) begin
          watched_errors++;
        end
        fail($sformatf("pattern %0d: %s (chain %0d) is %b, the reference gives %b", window, register_name[r], c,
                       scan_out[c] === ~expected ? ~captured_value[r] : 1'bx, captured_value[r]));
      end
    end else begin
      shift_checks++;
      if (scan_out[c] !== expected) begin
        shift_errors++;
        fail($sformatf("window %0d: scan_out[%0d] after frame %0d is %b, the shifted bit gives %b", window, c,
                       frame_in_window, scan_out[c], expected));
      end
    end
  end
endtask

// one frame of the model: every chain shifts once, whatever its phase
task automatic shift_model();
  for (int c = 0; c < chain_count; c++) begin
    automatic int first = chain_first[c];
    for (int f = first + chain_length[c] - 1; f > first; f--) begin
      state[f] = ~state[f-1] ^ flop_inversion[f];
    end
    state[first] = scan_in[c] ^ flop_inversion[first];
  end
endtask

task automatic frame_done();
  shift_model();
  frame_in_window++;
  if (frame_in_window > longest - SETTLE_FRAMES - 1) begin
    automatic int base = (frame_in_window - longest + SETTLE_FRAMES) * flop_count;
    foreach (state[f]) begin
      snapshot[base + f] = state[f];
    end
  end
  compare_outputs();
  for (int c = 0; c < chain_count; c++) begin
    next_in[c] = 1'($urandom);
  end
  scan_in = next_in;
endtask

// Registers of phases up to `phase` from frame `frame` of the snapshots, the others
// from the frame before, as the chains hold them after that phase's edge.
task automatic load_deposit(int frame, int phase);
  for (int r = 0; r < register_count; r++) begin
    automatic int flop = register_flop[r];
    automatic int from = chain_phase[chain_of_flop[flop]] <= phase ? frame : frame - 1;
    deposit_value[r] = snapshot[from * flop_count + flop] ^ flop_stored_inverted[flop];
  end
endtask

// The reference replays the end of the load, takes exactly two xclk pulses with the
// inputs that the netlist holds, and its registers then give the expected state.
task automatic reference_capture();
  reference_scan_enable = 1'b1;
  #(REFERENCE_STEP);
  load_deposit(0, SHIFT_PHASES - 1);
  deposit_reference();
  #(REFERENCE_STEP);
  for (int frame = 1; frame <= SETTLE_FRAMES; frame++) begin
    for (int k = 0; k < SHIFT_PHASES; k++) begin
      reference_shift_clock[k] = 1'b1;
      #(REFERENCE_STEP);
      reference_shift_clock[k] = 1'b0;
      #(REFERENCE_STEP);
      load_deposit(frame, k);
      deposit_reference();
      #(REFERENCE_STEP);
    end
  end
  reference_scan_enable = 1'b0;
  #(REFERENCE_STEP);

  repeat (2) begin
    reference_xclk = 1'b1;
    #(REFERENCE_STEP);
    reference_xclk = 1'b0;
    #(REFERENCE_STEP);
  end

  sample_reference();
  for (int r = 0; r < register_count; r++) begin
    automatic int flop = register_flop[r];
    if ($isunknown(captured_value[r])) begin
      fail($sformatf("pattern %0d: the reference holds %b in %s", window + 1, captured_value[r], register_name[r]));
    end
    if (captured_value[r] !== deposit_value[r]) begin
      capture_changes++;
    end
    state[flop] = captured_value[r] ^ flop_stored_inverted[flop];
  end
endtask

// One window of exactly `longest` frames unloads what the last capture left and loads
// the next pattern. Before a capture, xclk runs from two frames before the end, since
// the controller releases its capture pulses only after it has seen scan enable rise
// and fall, and it stops once the pulses are done. xclk stays stopped through a window
// without a capture, because a controller stopped halfway through that sequence
// pulses as soon as xclk starts again.
bit counting = 1'b0;
bit capturing = 1'b0;
int capture_edges = 0;
int other_captures = 0;

always @(negedge shift_clock[SHIFT_PHASES-1]) begin
  if (counting) begin
    frame_done();
    if (capturing && frame_in_window == longest - 2) begin
      xclk_running = 1'b1;
    end
  end
end

always @(posedge exchange_clock) begin
  capture_edges++;
end

task automatic shift_window(bit capture);
  int started = 0;
  compare_outputs();
  draw_inputs();
  capturing = capture;
  counting = 1'b1;
  @(negedge tclk);
  scan_en = 1'b1;
  while (started < longest) begin
    @(posedge shift_clock[0]);
    started++;
  end
  @(negedge tclk);
  scan_en = 1'b0;
  wait (scan_enable === 1'b0);
  counting = 1'b0;
  if (frame_in_window != longest) begin
    fail($sformatf("window %0d shifted %0d frames, expected %0d", window, frame_in_window, longest));
  end
  capture_edges = 0;
  if (capture) begin
    reference_capture();
    repeat (40) @(posedge xclk);
    if (capture_edges != 2) begin
      other_captures++;
    end
  end
  xclk_running = 1'b0;
  repeat (4) @(posedge tclk);
  after_capture = capture;
  frame_in_window = 0;
  window++;
endtask

// a flush, then a capture after every window but the last, which only unloads
task automatic run_patterns(int patterns);
  for (int c = 0; c < SCAN_CHAINS; c++) begin
    scan_in[c] = 1'($urandom);
  end
  shift_window(1'b0);
  window = 0;
  for (int p = 0; p <= patterns; p++) begin
    shift_window(p < patterns);
  end
endtask

task automatic report_checks(int patterns);
  for (int c = 0; c < chain_count; c++) begin
    if (chain_capture_errors[c] > 0) begin
      $display("chain %0d: %0d captured bits wrong", c, chain_capture_errors[c]);
    end
  end
  $display("CAPTURE bits compared: %0d captured over %0d patterns of %0d flip-flops, %0d wrong", capture_checks,
           patterns, flop_count, capture_errors);
  $display("CAPTURE bits shifted through: %0d, %0d wrong", shift_checks, shift_errors);
  $display("CAPTURE bits that the reference's capture changed: %0d of %0d", capture_changes, patterns * flop_count);
  if (watched_register >= 0) begin
    $display("CAPTURE watched %s: %0d of %0d captures wrong", watched, watched_errors, patterns);
  end
  $display("CAPTURE xclk pulses at %s: not two in %0d of %0d captures (not judged)", CAPTURE_CLOCK_PLACE,
           other_captures, patterns);
  if (capture_checks != patterns * flop_count) begin
    fail($sformatf("%0d captured bits compared, expected %0d", capture_checks, patterns * flop_count));
  end
endtask
