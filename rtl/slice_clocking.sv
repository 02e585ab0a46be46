module slice_clocking
  import exchange_pkg::*;
(
  input  logic                    xclk,
  input  logic                    pclk,
  input  logic                    shift_clk0,
  input  logic                    shift_clk1,
  input  logic                    shift_clk2,
  input  logic                    shift_clk3,
  input  logic                    scan_en,
  input  logic                    xrst_n,
  input  logic                    presetn,
  input  logic                    exchange_en,
  output logic [SHIFT_PHASES-1:0] group_clock,
  output logic                    apb_clock,
  output logic                    exchange_reset_n,
  output logic                    apb_reset_n,
  output logic                    exchange_phase,
  output logic                    phase_open
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic                  control_clock;
  logic [DRAIN_BITS-1:0] drain_count;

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

  clock_mux u_pclk_mux (
    .select(scan_en),
    .clock_0(pclk),
    .clock_1(shift_clk0),
    .clock_out(apb_clock)
  );

  assign control_clock = group_clock[CONTROL_GROUP];

  // pin registers
  always_ff @(posedge control_clock) begin
    exchange_reset_n <= xrst_n;
  end

  always_ff @(posedge apb_clock) begin
    apb_reset_n <= presetn;
  end

  always_ff @(posedge control_clock) begin
    if (!exchange_reset_n) begin
      exchange_phase <= 1'b0;
    end else begin
      exchange_phase <= exchange_en;
    end
  end

  // drain window
  always_ff @(posedge control_clock) begin
    if (!exchange_reset_n) begin
      drain_count <= '0;
    end else if (exchange_phase) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // gates are also open in reset, so that the synchronous resets of gated registers act
  assign phase_open = exchange_phase | (drain_count != '0) | !exchange_reset_n;

endmodule
