# shift simulation of the whole spine, with the stitched slice in all eight places and
# the top's own scan clock controller
# include after the Makefile's slice and spine variables and mk/scan.mk

SPINE_SCAN_OUT = $(BUILD)/sim/spine_scan
SPINE_SCAN_STITCHED_DB ?= $(SPINE_OUT)/4_stitch.odb
SPINE_SCAN_NETLIST ?= $(patsubst %.odb,%.v,$(SPINE_SCAN_STITCHED_DB))
SPINE_SCAN_CHAINS ?= $(patsubst %.odb,%.chains.txt,$(SPINE_SCAN_STITCHED_DB))
SPINE_SCAN_STITCH_LOG ?= $(patsubst %.odb,%.log,$(SPINE_SCAN_STITCHED_DB))
SPINE_SCAN_SLICE_NETLIST ?= $(SLICE_OUT)/4_stitch.v
SPINE_SCAN_SLICE_CHAINS ?= $(SLICE_OUT)/4_stitch.chains.txt
SPINE_SCAN_INPUTS = $(SPINE_SCAN_NETLIST) $(SPINE_SCAN_CHAINS) $(SPINE_SCAN_STITCH_LOG) \
  $(SPINE_SCAN_SLICE_NETLIST) $(SPINE_SCAN_SLICE_CHAINS)

# wall-clock limit of one run in seconds
SPINE_SCAN_TIMEOUT ?= 2400

# spine_shift TOP_NETLIST FOLDER PLUSARGS
# The tail flops of the top's chains are listed only in the stitching log, which
# therefore goes into the chain table with both chains records.
define spine_shift
rm -rf $(2) && mkdir -p $(2)
sha256sum $(sort $(SPINE_SCAN_INPUTS) $(1)) > $(2)/inputs.sha256
$(PYTHON) tests/scan/cell_models.py $(SIM_CELL_DIR) $(2)/cells.v
$(PYTHON) tests/scan/spine_chain_table.py $(SPINE_SCAN_SLICE_CHAINS) $(SPINE_SCAN_CHAINS) $(SPINE_SCAN_STITCH_LOG) $(2)/chains.txt
start=$$(date +%s); \
$(call run_sim_logged,$(2)/cells.v,rtl/exchange_pkg.sv $(SPINE_SCAN_SLICE_NETLIST) $(1) tests/scan/spine_shift_tb.sv,spine_shift_tb,$(2)/shift.log,+chains=$(2)/chains.txt $(3)); \
echo "wall $$(($$(date +%s) - start)) s" >> $(2)/shift.log
endef

# the simulator runs under a wall-clock limit, and a run cut off logs a non-zero exit
spine-scan-shift-check spine-scan-shift-selftest spine-scan-shift-rtl spine-scan-enable-selftest: \
  SIM_EXE := timeout $(SPINE_SCAN_TIMEOUT) $(SIM_EXE)

.PHONY: spine-scan-shift-check spine-scan-shift-selftest spine-scan-shift-rtl spine-scan-enable-selftest
spine-scan-shift-check: $(SPINE_SCAN_INPUTS)
	$(call spine_shift,$(SPINE_SCAN_NETLIST),$(SPINE_SCAN_OUT)/stitched,+activity=$(SPINE_SCAN_OUT)/stitched/shift.vcd)
	grep -E '^(SPINE SCAN|SCAN ENABLE|ACTIVITY|chain|wall|exit)|groups' $(SPINE_SCAN_OUT)/stitched/shift.log | grep -v '^SPINE SCAN ERROR' | tail -n 40
	grep -qx 'exit 0' $(SPINE_SCAN_OUT)/stitched/shift.log
	grep -qx 'SPINE SCAN PASS' $(SPINE_SCAN_OUT)/stitched/shift.log
	grep -q '^SCAN ENABLE [1-9][0-9]* rises' $(SPINE_SCAN_OUT)/stitched/shift.log
	grep -q '^ACTIVITY window ' $(SPINE_SCAN_OUT)/stitched/shift.log
	test -s $(SPINE_SCAN_OUT)/stitched/shift.vcd
	du -h $(SPINE_SCAN_OUT)/stitched/shift.vcd

# The check must fail on a copy of the top with the scan inputs of two turn chains'
# second flops swapped and with two chains' hops into slice 2 swapped, with wrong
# bits on all four chains. One pattern is enough there.
spine-scan-shift-selftest: $(SPINE_SCAN_INPUTS)
	mkdir -p $(SPINE_SCAN_OUT)
	$(PYTHON) tests/cases/scan/swap_links.py $(SPINE_SCAN_NETLIST) $(SPINE_SCAN_CHAINS) $(SPINE_SCAN_OUT)/swapped_turns.v \
	  > $(SPINE_SCAN_OUT)/swapped.txt
	$(PYTHON) tests/cases/scan/swap_slice_hops.py $(SPINE_SCAN_OUT)/swapped_turns.v u_slice_2 0 12 $(SPINE_SCAN_OUT)/swapped.v \
	  >> $(SPINE_SCAN_OUT)/swapped.txt
	cat $(SPINE_SCAN_OUT)/swapped.txt
	$(call spine_shift,$(SPINE_SCAN_OUT)/swapped.v,$(SPINE_SCAN_OUT)/swapped,+patterns=1)
	grep -E '^(SPINE SCAN|chain|wall|exit)|groups' $(SPINE_SCAN_OUT)/swapped/shift.log | grep -v '^SPINE SCAN ERROR' | tail -n 12
	grep -qx 'SPINE SCAN FAIL' $(SPINE_SCAN_OUT)/swapped/shift.log
	for chain in $$(grep -o '(chain [0-9]*)' $(SPINE_SCAN_OUT)/swapped.txt | tr -d '()' | cut -d' ' -f2); do \
	  grep -q "^chain $$chain: [1-9]" $(SPINE_SCAN_OUT)/swapped/shift.log || exit 1; done

# The same bench runs on the RTL, which has no chains, so that only the clocks and the
# scan enable are checked there.
SPINE_SCAN_RTL = $(call filelist,$(SPINE_FILES))

# spine_shift_rtl SOURCES FOLDER
define spine_shift_rtl
rm -rf $(2) && mkdir -p $(2)
$(PYTHON) tests/scan/cell_models.py $(SIM_CELL_DIR) $(2)/cells.v
$(call run_sim_logged,$(2)/cells.v,$(1) tests/scan/spine_rtl.svh tests/scan/spine_shift_tb.sv,spine_shift_tb,$(2)/shift.log,)
endef

spine-scan-shift-rtl:
	$(call spine_shift_rtl,$(SPINE_SCAN_RTL),$(SPINE_SCAN_OUT)/rtl)
	grep -E '^(SPINE SCAN|SCAN ENABLE|chains|exit)|groups' $(SPINE_SCAN_OUT)/rtl/shift.log | grep -v '^SPINE SCAN ERROR'
	grep -qx 'exit 0' $(SPINE_SCAN_OUT)/rtl/shift.log
	grep -qx 'SPINE SCAN PASS' $(SPINE_SCAN_OUT)/rtl/shift.log
	grep -q '^SCAN ENABLE [1-9][0-9]* rises' $(SPINE_SCAN_OUT)/rtl/shift.log

# The scan enable checks must fail on a controller that starts a frame from the port
# itself, whose first phase then comes a tclk period early.
SPINE_SCAN_EARLY = $(SPINE_SCAN_OUT)/early_phase
spine-scan-enable-selftest:
	rm -rf $(SPINE_SCAN_EARLY) && mkdir -p $(SPINE_SCAN_EARLY)
	patch -s -o "$$(realpath $(SPINE_SCAN_EARLY))/scan_clock_controller.sv" rtl/scan_clock_controller.sv < tests/cases/scan/early_phase.patch
	$(call spine_shift_rtl,$(patsubst rtl/scan_clock_controller.sv,$(SPINE_SCAN_EARLY)/scan_clock_controller.sv,$(SPINE_SCAN_RTL)),$(SPINE_SCAN_EARLY)/run)
	grep -E '^(SPINE SCAN (PASS|FAIL)|SCAN ENABLE|exit)|after the scan_en port' $(SPINE_SCAN_EARLY)/run/shift.log | head -n 8
	grep -qx 'SPINE SCAN FAIL' $(SPINE_SCAN_EARLY)/run/shift.log
	grep -q '^SPINE SCAN ERROR .* after the scan_en port, less than ' $(SPINE_SCAN_EARLY)/run/shift.log
