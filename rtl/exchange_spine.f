rtl/exchange_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/slice_clocking.sv
rtl/injection_stage.sv
rtl/ring_stage.sv
rtl/select_path.sv
rtl/receive_crossbar.sv
rtl/revision_field.sv
rtl/slice_apb.sv
rtl/exchange_slice.sv
rtl/turn_stage.sv
rtl/read_mask.sv
rtl/apb_fanout.sv
rtl/scan_clock_controller.sv
rtl/exchange_spine.sv
