module turn_stage
  import exchange_pkg::*;
(
  input  logic                            xclk,
  input  logic                            xrst_n,
  input  logic                            shift_clk0,
  input  logic                            shift_clk1,
  input  logic                            shift_clk2,
  input  logic                            shift_clk3,
  input  logic                            scan_en,
  input  logic                            exchange_en,
  input  logic [RING_BUSES*DATA_BITS-1:0] ring_in_data,
  input  logic [RING_BUSES-1:0]           ring_in_valid,
  output logic [RING_BUSES*DATA_BITS-1:0] ring_out_data,
  output logic [RING_BUSES-1:0]           ring_out_valid
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic [SHIFT_PHASES-1:0]              group_clock;
  logic                                 control_clock;
  logic                                 reset_n;
  logic                                 exchange_phase;
  logic [DRAIN_BITS-1:0]                drain_count;
  logic                                 phase_open;
  logic                                 valid_clock;
  logic [RING_BUSES-1:0][DATA_BITS-1:0] in_data;
  logic [RING_BUSES-1:0][DATA_BITS-1:0] out_data;

  // group clocks
  clock_mux u_group_mux_0 (
    .select(scan_en),
    .clock_0(xclk),
    .clock_1(shift_clk0),
    .clock_out(group_clock[0])
  );

  clock_mux u_group_mux_1 (
    .select(scan_en),
    .clock_0(xclk),
    .clock_1(shift_clk1),
    .clock_out(group_clock[1])
  );

  clock_mux u_group_mux_2 (
    .select(scan_en),
    .clock_0(xclk),
    .clock_1(shift_clk2),
    .clock_out(group_clock[2])
  );

  clock_mux u_group_mux_3 (
    .select(scan_en),
    .clock_0(xclk),
    .clock_1(shift_clk3),
    .clock_out(group_clock[3])
  );

  assign control_clock = group_clock[CONTROL_GROUP];

  // pin registers and drain window, as in a slice
  always_ff @(posedge control_clock) begin
    reset_n <= xrst_n;
  end

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      exchange_phase <= 1'b0;
    end else begin
      exchange_phase <= exchange_en;
    end
  end

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (exchange_phase) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign phase_open = exchange_phase | (drain_count != '0) | !reset_n;

  // data bits, one gate per bit position
  assign in_data = ring_in_data;
  assign ring_out_data = out_data;

  for (genvar b = 0; b < DATA_BITS; b++) begin : g_bit
    logic                  data_clock;
    logic [RING_BUSES-1:0] incoming;
    logic [RING_BUSES-1:0] stored;

    clock_gate u_data_gate (
      .clock(group_clock[b % SHIFT_PHASES]),
      .enable(phase_open),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    for (genvar l = 0; l < RING_BUSES; l++) begin : g_lane
      assign incoming[l] = in_data[l][b];
      assign out_data[l][b] = stored[l];
    end

    always_ff @(posedge data_clock) begin
      stored <= incoming;
    end
  end

  // valid bits
  clock_gate u_valid_gate (
    .clock(group_clock[VALID_GROUP]),
    .enable(phase_open),
    .test_enable(scan_en),
    .gated_clock(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!reset_n) begin
      ring_out_valid <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule
