# load, capture and unload on the final netlists of both levels, every captured bit
# compared with the RTL
# include after mk/scan.mk and mk/scan_spine.mk

CAPTURE_OUT = $(BUILD)/sim/scan_capture
CAPTURE_SLICE_NETLIST ?= $(SLICE_OUT)/final.v
CAPTURE_SLICE_CHAINS ?= $(SLICE_OUT)/4_stitch.chains.txt
CAPTURE_SLICE_REGISTERS ?= $(SLICE_OUT)/synth/registers.tsv
CAPTURE_SPINE_NETLIST ?= $(SPINE_OUT)/final.v
CAPTURE_SPINE_CHAINS ?= $(SPINE_OUT)/4_stitch.chains.txt
CAPTURE_SPINE_REGISTERS ?= $(SPINE_OUT)/synth/registers.tsv
CAPTURE_PATTERNS ?= 32
CAPTURE_SEED ?= 1
CAPTURE_SLICE_INPUTS = $(CAPTURE_SLICE_NETLIST) $(CAPTURE_SLICE_CHAINS) $(CAPTURE_SLICE_REGISTERS)
CAPTURE_SPINE_INPUTS = $(CAPTURE_SLICE_INPUTS) $(CAPTURE_SPINE_NETLIST) $(CAPTURE_SPINE_CHAINS) $(CAPTURE_SPINE_REGISTERS)
CAPTURE_SPINE_RTL = $(call filelist,$(SPINE_FILES))
CAPTURE_CONTROLLER_RTL = $(filter %/scan_clock_controller.sv,$(CAPTURE_SPINE_RTL))
CAPTURE_SLICE_RTL = $(call filelist,$(SLICE_FILES)) $(CAPTURE_CONTROLLER_RTL)

# wall-clock limit of one spine run in seconds
CAPTURE_SPINE_TIMEOUT ?= 1200

# The clock controller makes the clocks and stays off the chains. The reference
# replaces it with the bench's own clocks.
CAPTURE_UNSCANNED ?= u_scan_clock_controller

# capture_chains FOLDER SLICE_NETLIST [TOP_NETLIST]
define capture_chains
rm -rf $(1) && mkdir -p $(1)
sha256sum $(sort $(2) $(3) $(CAPTURE_SLICE_CHAINS) $(CAPTURE_SLICE_REGISTERS) \
  $(if $(3),$(CAPTURE_SPINE_CHAINS) $(CAPTURE_SPINE_REGISTERS))) > $(1)/inputs.sha256
$(PYTHON) tests/scan/cell_models.py $(SIM_CELL_DIR) $(1)/cells.v
$(PYTHON) tests/scan/capture_chains.py --slice $(2) $(CAPTURE_SLICE_CHAINS) $(CAPTURE_SLICE_REGISTERS) \
  $(if $(3),--top $(3) $(CAPTURE_SPINE_CHAINS) $(CAPTURE_SPINE_REGISTERS) $(addprefix --unscanned ,$(CAPTURE_UNSCANNED))) \
  $(1) > $(1)/chains.log || (cat $(1)/chains.log; exit 1)
cat $(1)/chains.log
endef

# capture_run FOLDER SOURCES BENCH TOP PLUSARGS
define capture_run
start=$$(date +%s); \
$(call run_sim_logged,$(1)/cells.v,-I tests/scan -I $(1) $(2) $(3),$(4),$(1)/capture.log,+chains=$(1)/chains.txt +patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED) $(5)); \
echo "wall $$(($$(date +%s) - start)) s" >> $(1)/capture.log
grep -E '^(CAPTURE|chain [0-9]+:|wall|exit|(SPINE )?SCAN CAPTURE (PASS|FAIL))' $(1)/capture.log | tail -n 24
endef

# capture_passed FOLDER VERDICT
define capture_passed
grep -qx 'exit 0' $(1)/capture.log
grep -qx '$(2) PASS' $(1)/capture.log
! grep -q '$(2) ERROR' $(1)/capture.log
grep -qE '^CAPTURE bits compared: [1-9][0-9]* captured over $(CAPTURE_PATTERNS) patterns of [0-9]+ flip-flops, 0 wrong$$' $(1)/capture.log
endef

# capture_failed FOLDER VERDICT: the run ends, and fails on wrong captured bits
define capture_failed
grep -qx 'exit 1' $(1)/capture.log
grep -qx '$(2) FAIL' $(1)/capture.log
grep -qE '^CAPTURE bits compared: [0-9]+ captured over [0-9]+ patterns of [0-9]+ flip-flops, [1-9][0-9]* wrong$$' $(1)/capture.log
endef

.PHONY: scan-capture-check scan-capture-selftest spine-scan-capture-check spine-scan-capture-selftest

# slice, driven by the RTL controller
scan-capture-check: $(CAPTURE_SLICE_INPUTS)
	$(call capture_chains,$(CAPTURE_OUT)/slice,$(CAPTURE_SLICE_NETLIST))
	$(call capture_run,$(CAPTURE_OUT)/slice,$(CAPTURE_SLICE_RTL) $(CAPTURE_OUT)/slice/slice_netlist.v,tests/scan/capture_slice_tb.sv,capture_slice_tb,)
	$(call capture_passed,$(CAPTURE_OUT)/slice,SCAN CAPTURE)

# The check must fail on a slice whose last gate of one receive multiplexer (tile 5,
# bit 14) is stuck at 1, on a controller that gives one capture pulse, and on a
# register record that leaves one chain flip-flop without its register.
CAPTURE_CROSSBAR_REGISTER ?= u_crossbar.g_tile[5].g_group[2].stored[3]
CAPTURE_UNPAIRED_REGISTER ?= u_clocking.exchange_phase
scan-capture-selftest: $(CAPTURE_SLICE_INPUTS)
	mkdir -p $(CAPTURE_OUT)/unpaired
	awk -F'\t' '$$1 != "$(CAPTURE_UNPAIRED_REGISTER)"' $(CAPTURE_SLICE_REGISTERS) > $(CAPTURE_OUT)/unpaired/registers.tsv
	! $(PYTHON) tests/scan/capture_chains.py --slice $(CAPTURE_SLICE_NETLIST) $(CAPTURE_SLICE_CHAINS) \
	  $(CAPTURE_OUT)/unpaired/registers.tsv $(CAPTURE_OUT)/unpaired > $(CAPTURE_OUT)/unpaired/chains.log 2>&1
	cat $(CAPTURE_OUT)/unpaired/chains.log
	grep -q 'has 0 kept registers in the register record' $(CAPTURE_OUT)/unpaired/chains.log
	@echo "the capture check stops on a chain flip-flop without its register"
	$(PYTHON) tests/cases/scan/capture_stuck_at.py $(CAPTURE_SLICE_NETLIST) $(CAPTURE_SLICE_REGISTERS) \
	  '$(CAPTURE_CROSSBAR_REGISTER)' D 1 $(CAPTURE_OUT)/crossbar_stuck.v --gate
	$(call capture_chains,$(CAPTURE_OUT)/crossbar,$(CAPTURE_OUT)/crossbar_stuck.v)
	$(call capture_run,$(CAPTURE_OUT)/crossbar,$(CAPTURE_SLICE_RTL) $(CAPTURE_OUT)/crossbar/slice_netlist.v,tests/scan/capture_slice_tb.sv,capture_slice_tb,'+watch=$(CAPTURE_CROSSBAR_REGISTER)')
	$(call capture_failed,$(CAPTURE_OUT)/crossbar,SCAN CAPTURE)
	grep -qE '^CAPTURE watched .*: [1-9][0-9]* of' $(CAPTURE_OUT)/crossbar/capture.log
	@echo "the capture check fails on the stuck receive multiplexer"
	$(call capture_chains,$(CAPTURE_OUT)/one_pulse,$(CAPTURE_SLICE_NETLIST))
	patch -s -o "$$(realpath $(CAPTURE_OUT)/one_pulse)/scan_clock_controller.sv" $(CAPTURE_CONTROLLER_RTL) < tests/cases/scan/capture_one_pulse.patch
	$(call capture_run,$(CAPTURE_OUT)/one_pulse,$(patsubst $(CAPTURE_CONTROLLER_RTL),$(CAPTURE_OUT)/one_pulse/scan_clock_controller.sv,$(CAPTURE_SLICE_RTL)) \
	  $(CAPTURE_OUT)/one_pulse/slice_netlist.v,tests/scan/capture_slice_tb.sv,capture_slice_tb,)
	$(call capture_failed,$(CAPTURE_OUT)/one_pulse,SCAN CAPTURE)
	@echo "the capture check fails on a controller that gives one capture pulse"

# spine: the top netlist with its own controller and the slice netlist in all eight places
spine-scan-capture-check spine-scan-capture-selftest: SIM_EXE := timeout $(CAPTURE_SPINE_TIMEOUT) $(SIM_EXE)

spine_capture_sources = $(CAPTURE_SPINE_RTL) $(1)/slice_netlist.v $(1)/top_netlist.v

spine-scan-capture-check: $(CAPTURE_SPINE_INPUTS)
	$(call capture_chains,$(CAPTURE_OUT)/spine,$(CAPTURE_SLICE_NETLIST),$(CAPTURE_SPINE_NETLIST))
	$(call capture_run,$(CAPTURE_OUT)/spine,$(call spine_capture_sources,$(CAPTURE_OUT)/spine),tests/scan/capture_spine_tb.sv,capture_spine_tb,)
	$(call capture_passed,$(CAPTURE_OUT)/spine,SPINE SCAN CAPTURE)

# The check must fail on a top whose gate before one valid register of the top turn
# bank is stuck at 1, and on a top whose controller never sets its first pulse
# register, so that a capture gives one pulse.
CAPTURE_TURN_REGISTER ?= u_turn_top.ring_out_valid[21]
CAPTURE_FIRST_PULSE ?= u_scan_clock_controller.first_pulse
spine-scan-capture-selftest: $(CAPTURE_SPINE_INPUTS)
	mkdir -p $(CAPTURE_OUT)
	$(PYTHON) tests/cases/scan/capture_stuck_at.py $(CAPTURE_SPINE_NETLIST) $(CAPTURE_SPINE_REGISTERS) \
	  '$(CAPTURE_TURN_REGISTER)' D 1 $(CAPTURE_OUT)/turn_stuck.v --gate
	$(call capture_chains,$(CAPTURE_OUT)/turn,$(CAPTURE_SLICE_NETLIST),$(CAPTURE_OUT)/turn_stuck.v)
	$(call capture_run,$(CAPTURE_OUT)/turn,$(call spine_capture_sources,$(CAPTURE_OUT)/turn),tests/scan/capture_spine_tb.sv,capture_spine_tb,'+watch=$(CAPTURE_TURN_REGISTER)')
	$(call capture_failed,$(CAPTURE_OUT)/turn,SPINE SCAN CAPTURE)
	grep -qE '^CAPTURE watched .*: [1-9][0-9]* of' $(CAPTURE_OUT)/turn/capture.log
	@echo "the spine capture check fails on the stuck turn bank gate"
	$(PYTHON) tests/cases/scan/capture_stuck_at.py $(CAPTURE_SPINE_NETLIST) $(CAPTURE_SPINE_REGISTERS) \
	  '$(CAPTURE_FIRST_PULSE)' D 0 $(CAPTURE_OUT)/one_pulse_top.v
	$(call capture_chains,$(CAPTURE_OUT)/spine_one_pulse,$(CAPTURE_SLICE_NETLIST),$(CAPTURE_OUT)/one_pulse_top.v)
	$(call capture_run,$(CAPTURE_OUT)/spine_one_pulse,$(call spine_capture_sources,$(CAPTURE_OUT)/spine_one_pulse),tests/scan/capture_spine_tb.sv,capture_spine_tb,)
	$(call capture_failed,$(CAPTURE_OUT)/spine_one_pulse,SPINE SCAN CAPTURE)
	@echo "the spine capture check fails on a controller that gives one capture pulse"
