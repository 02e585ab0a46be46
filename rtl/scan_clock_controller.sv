module scan_clock_controller
  import exchange_pkg::*;
(
  input  logic                    tclk,
  input  logic                    xclk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  output logic                    scan_enable,
  output logic [SHIFT_PHASES-1:0] shift_clock,
  output logic                    exchange_clock
);

  logic                    scan_en_tclk;
  logic [SHIFT_PHASES-1:0] phase_enable;
  logic [SHIFT_PHASES-1:0] gate_enable;
  logic                    frame_start;
  logic                    frame_tail;
  logic                    hold;
  logic [2:0]              enable_stage;
  logic                    enable_seen;
  logic                    capture_start;
  logic                    first_pulse;
  logic                    capture_enable;
  logic                    capture_clock;

  // shift frames on tclk
  always_ff @(posedge tclk) begin
    scan_en_tclk <= scan_en;
  end

  assign frame_start = scan_en_tclk & ((phase_enable == '0) | phase_enable[SHIFT_PHASES-1]);

  always_ff @(posedge tclk) begin
    if (!scan_mode) begin
      phase_enable <= '0;
      frame_tail <= 1'b0;
    end else begin
      phase_enable <= {phase_enable[SHIFT_PHASES-2:0], frame_start};
      frame_tail <= |phase_enable;
    end
  end

  // the hold is taken on the falling edge, so that the internal scan enable falls one full
  // tclk cycle after the last phase and the group clock muxes switch between low clocks
  always_ff @(negedge tclk) begin
    if (!scan_mode) begin
      hold <= 1'b0;
    end else begin
      hold <= scan_en_tclk | (|phase_enable) | frame_tail;
    end
  end

  assign scan_enable = scan_mode & (scan_en | hold);

  // scan_mode also masks the gates, because the tclk state is only cleared at tclk edges
  // and could otherwise pass a pulse on the first edge after power-up
  assign gate_enable = phase_enable & {SHIFT_PHASES{scan_mode}};

  clock_gate u_phase_gate_0 (
    .clock(tclk),
    .enable(gate_enable[0]),
    .test_enable(1'b0),
    .gated_clock(shift_clock[0])
  );

  clock_gate u_phase_gate_1 (
    .clock(tclk),
    .enable(gate_enable[1]),
    .test_enable(1'b0),
    .gated_clock(shift_clock[1])
  );

  clock_gate u_phase_gate_2 (
    .clock(tclk),
    .enable(gate_enable[2]),
    .test_enable(1'b0),
    .gated_clock(shift_clock[2])
  );

  clock_gate u_phase_gate_3 (
    .clock(tclk),
    .enable(gate_enable[3]),
    .test_enable(1'b0),
    .gated_clock(shift_clock[3])
  );

  // capture pulses on the falling edge of xclk
  always_ff @(negedge xclk) begin
    enable_stage <= {enable_stage[1:0], scan_enable};
  end

  assign capture_start = enable_seen & !enable_stage[2];

  always_ff @(negedge xclk) begin
    if (!scan_mode) begin
      enable_seen <= 1'b0;
      first_pulse <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      enable_seen <= enable_stage[2];
      first_pulse <= capture_start;
      capture_enable <= capture_start | first_pulse;
    end
  end

  clock_gate u_capture_gate (
    .clock(xclk),
    .enable(capture_enable),
    .test_enable(1'b0),
    .gated_clock(capture_clock)
  );

  clock_mux u_xclk_mux (
    .select(scan_mode),
    .clock_0(xclk),
    .clock_1(capture_clock),
    .clock_out(exchange_clock)
  );

endmodule
