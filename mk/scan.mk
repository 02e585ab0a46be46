# scan chains of the slice: stitching stage, shift simulation and its failing case
# include after the Makefile's layout_stage and slice variables

$(eval $(call layout_stage,$(SLICE),$(SLICE_SDC),4_stitch,flow/common/scan_stitch.tcl,$(SLICE_OUT)/4_place.odb,))

.PHONY: slice-stitch
slice-stitch: $(SLICE_OUT)/4_stitch.odb

# shift simulation of the stitched netlist with the kit's cell models
SCAN_SIM_OUT = $(BUILD)/sim/scan
SCAN_STITCHED_DB ?= $(SLICE_OUT)/4_stitch.odb
SCAN_NETLIST = $(patsubst %.odb,%.v,$(SCAN_STITCHED_DB))
SCAN_CHAINS = $(patsubst %.odb,%.chains.txt,$(SCAN_STITCHED_DB))
SCAN_CONTROLLER_RTL := rtl/exchange_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/scan_clock_controller.sv
PYTHON ?= python3

# scan_shift NETLIST CHAINS FOLDER
define scan_shift
rm -rf $(3) && mkdir -p $(3)
$(PYTHON) tests/scan/cell_models.py $(SIM_CELL_DIR) $(3)/cells.v
$(PYTHON) tests/scan/chain_table.py $(2) $(3)/chains.txt
$(call run_sim_logged,$(3)/cells.v,$(SCAN_CONTROLLER_RTL) $(1) tests/scan/scan_shift_tb.sv,scan_shift_tb,$(3)/shift.log,+chains=$(3)/chains.txt)
endef

.PHONY: scan-shift-check scan-shift-selftest
scan-shift-check: $(SCAN_STITCHED_DB)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_SIM_OUT)/stitched)
	grep -E '^(SCAN|chain)' $(SCAN_SIM_OUT)/stitched/shift.log | tail -n 8
	tail -n 2 $(SCAN_SIM_OUT)/stitched/shift.log | grep -qx 'exit 0'
	grep -qx 'SCAN PASS' $(SCAN_SIM_OUT)/stitched/shift.log

# the check must fail on a copy of the netlist with two links of different chains swapped
scan-shift-selftest: $(SCAN_STITCHED_DB)
	mkdir -p $(SCAN_SIM_OUT)
	$(PYTHON) tests/cases/scan/swap_links.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_OUT)/swapped.v
	$(call scan_shift,$(SCAN_SIM_OUT)/swapped.v,$(SCAN_CHAINS),$(SCAN_SIM_OUT)/swapped)
	grep -E '^SCAN' $(SCAN_SIM_OUT)/swapped/shift.log | tail -n 4
	grep -qx 'SCAN FAIL' $(SCAN_SIM_OUT)/swapped/shift.log
