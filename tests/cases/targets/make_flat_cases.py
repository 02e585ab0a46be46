#!/usr/bin/env python3
import os
import sys

SLICES = 8
# a hop of this many buffers at the top takes more than an xclk period at SS
SLOW_HOP_BUFFERS = 40

BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"


def flop(name, clock, data, output):
    return f"  {FLOP} {name} (.CLK({clock}), .D({data}), .QN({output}));"


def buffer(name, data, output):
    return f"  {BUFFER} {name} (.A({data}), .Y({output}));"


def slice_netlist(ring_bits=1):
    ring = f"[{ring_bits - 1}:0] " if ring_bits > 1 else "[0:0] "
    lines = [
        "module exchange_slice (xclk, pclk, shift_clk0, shift_clk1, shift_clk2, shift_clk3, scan_en,",
        "  scan_in, scan_out, exchange_en, xrst_n, presetn, ring_in_data, ring_out_data, tile_tx_data, tile_rx_data);",
        " input xclk, pclk, shift_clk0, shift_clk1, shift_clk2, shift_clk3, scan_en, exchange_en, xrst_n, presetn;",
        " input [0:0] scan_in;",
        " output [0:0] scan_out;",
        f" input {ring}ring_in_data;",
        " output [0:0] ring_out_data;",
        " input [0:0] tile_tx_data;",
        " output [0:0] tile_rx_data;",
        " wire clock, apb_clock, ring_in, ring_stored, tile_stored, rx_stored, lane_enable, lane_synced;",
        " wire exchange_stored, reset_stored, apb_reset_stored;",
        buffer("clkbuf_0_xclk", "xclk", "clock"),
        buffer("clkbuf_0_pclk", "pclk", "apb_clock"),
        buffer("input_ring", "ring_in_data[0]", "ring_in"),
        flop("\\u_ring.stored ", "clock", "ring_in", "ring_stored"),
        buffer("output_ring", "ring_stored", "ring_out_data[0]"),
        flop("\\u_injection.stored ", "clock", "tile_tx_data[0]", "tile_stored"),
        flop("\\u_crossbar.stored ", "clock", "tile_stored", "rx_stored"),
        buffer("output_tile", "rx_stored", "tile_rx_data[0]"),
        flop("\\u_clocking.exchange_phase ", "clock", "exchange_en", "exchange_stored"),
        flop("\\u_clocking.exchange_reset_n ", "clock", "xrst_n", "reset_stored"),
        flop("\\u_apb.reset_n ", "apb_clock", "presetn", "apb_reset_stored"),
        flop("\\u_apb.lane_enable ", "apb_clock", "apb_reset_stored", "lane_enable"),
        flop("\\u_apb.u_sync_lane_enable.u_first ", "clock", "lane_enable", "lane_synced"),
        buffer("output_scan", "scan_in[0]", "scan_out[0]"),
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def top_netlist(slow_hop=False):
    lines = [
        "module exchange_spine (xclk, pclk, scan_en, exchange_en, xrst_n, presetn, scan_in, scan_out,",
        "  tile_tx_data, tile_rx_data);",
        " input xclk, pclk, scan_en, exchange_en, xrst_n, presetn;",
        " input [0:0] scan_in;",
        " output [0:0] scan_out;",
        f" input [{SLICES - 1}:0] tile_tx_data;",
        f" output [{SLICES - 1}:0] tile_rx_data;",
        f" wire [{SLICES - 1}:0] ring_in, ring_out, scan_hop;",
        " wire low, exchange_phase, top_turn_stored, bottom_turn_stored;",
        "  TIELOx1_ASAP7_75t_R tie (.L(low));",
        flop("\\u_top.exchange_phase ", "xclk", "exchange_en", "exchange_phase"),
        flop("\\u_turn_top.stored ", "xclk", "ring_out[3]", "top_turn_stored"),
        buffer("turn_top_out", "top_turn_stored", "ring_in[4]"),
        flop("\\u_turn_bottom.stored ", "xclk", f"ring_out[{SLICES - 1}]", "bottom_turn_stored"),
        buffer("turn_bottom_out", "bottom_turn_stored", "ring_in[0]"),
    ]
    for index in (1, 2, 3, 5, 6, 7):
        source = f"ring_out[{index - 1}]"
        if slow_hop and index == 2:
            for step in range(SLOW_HOP_BUFFERS):
                lines.append(f" wire slow_{step};")
                lines.append(buffer(f"slow_hop_{step}", source, f"slow_{step}"))
                source = f"slow_{step}"
        lines.append(f"  assign ring_in[{index}] = {source};")
    for index in range(SLICES):
        scan_source = "scan_in[0]" if index == 0 else f"scan_hop[{index - 1}]"
        lines.append(
            f"  exchange_slice u_slice_{index} (.xclk(xclk), .pclk(pclk), .shift_clk0(low), .shift_clk1(low),"
            f" .shift_clk2(low), .shift_clk3(low), .scan_en(scan_en), .scan_in({scan_source}),"
            f" .scan_out(scan_hop[{index}]), .exchange_en(exchange_phase), .xrst_n(xrst_n), .presetn(presetn),"
            f" .ring_in_data(ring_in[{index}]), .ring_out_data(ring_out[{index}]),"
            f" .tile_tx_data(tile_tx_data[{index}]), .tile_rx_data(tile_rx_data[{index}]));")
    lines.append(f"  assign scan_out[0] = scan_hop[{SLICES - 1}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "exchange_slice"
*DATE "0"
*VENDOR "case"
*PROGRAM "case"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
ring_out_data[0] O

*D_NET ring_out_data[0] 2.0
*CONN
*P ring_out_data[0] O
*I output_ring:Y O
*CAP
1 ring_out_data[0] 2.0
*RES
1 output_ring:Y ring_out_data[0] 20.0
*END
"""

SDC = """create_clock -name xclk -period 909 [get_ports xclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock xclk -min 100 [get_ports {tile_tx_data[*] exchange_en}]
set_input_delay -clock xclk -max 364 [get_ports {tile_tx_data[*] exchange_en}]
set_output_delay -clock xclk -min 0 [get_ports {tile_rx_data[*]}]
set_output_delay -clock xclk -max 364 [get_ports {tile_rx_data[*]}]
set_max_delay -ignore_clock_latency 909 -from [get_ports {xrst_n presetn}]
set_false_path -hold -from [get_ports {xrst_n presetn}]
"""


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_flat_cases.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    files = {
        "slice.v": slice_netlist(),
        "slice_wide.v": slice_netlist(ring_bits=2),
        "top.v": top_netlist(),
        "top_slow_hop.v": top_netlist(slow_hop=True),
        "slice.spef": SPEF,
        "case.sdc": SDC,
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
