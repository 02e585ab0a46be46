# floorplan and scan checks, and the steps of continuous integration
# include after the flow's variables (SLICE, SPINE, SLICE_OUT, SPINE_OUT, BUILD)

PYTHON ?= python3
CHECK_OUT = $(BUILD)/checks

# layouts under check
SLICE_START_DB ?= $(SLICE_OUT)/2_floorplan.odb
SLICE_PLACED_DB ?= $(SLICE_OUT)/4_stitch.odb
# the spine is checked on its floorplan to keep continuous integration short, and
# its placement (4_place.odb) serves as well
SPINE_LAYOUT_DB ?= $(SPINE_OUT)/2_floorplan.odb
SPINE_NETLIST ?= $(SPINE_OUT)/synth/netlist.v
layout_def = $(patsubst %.odb,%.def,$(1))

.PHONY: check-floorplan check-floorplan-slice check-floorplan-spine check-floorplan-selftest

check-floorplan: check-floorplan-slice check-floorplan-spine

check-floorplan-slice: $(SLICE_PLACED_DB) $(SLICE_START_DB)
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_floorplan slice --def $(call layout_def,$(SLICE_PLACED_DB)) \
	  --start-def $(call layout_def,$(SLICE_START_DB)) --flow flow/$(SLICE) --flow flow/common --pending signoff/pending \
	  > $(CHECK_OUT)/slice_floorplan.txt; \
	  status=$$?; cat $(CHECK_OUT)/slice_floorplan.txt; exit $$status

check-floorplan-spine: $(SPINE_LAYOUT_DB) $(SLICE_PLACED_DB)
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_floorplan spine --def $(call layout_def,$(SPINE_LAYOUT_DB)) \
	  --slice-def $(call layout_def,$(SLICE_PLACED_DB)) --flow flow/$(SPINE) --flow flow/common --pending signoff/pending \
	  > $(CHECK_OUT)/spine_floorplan.txt; \
	  status=$$?; cat $(CHECK_OUT)/spine_floorplan.txt; exit $$status

# the check runs on a generated slice and spine that meet every target, and on
# copies that each break one, and every copy must fail on its own item
check-floorplan-selftest:
	rm -rf $(CHECK_OUT)/cases
	$(PYTHON) tests/cases/floorplan/make_cases.py $(CHECK_OUT)/cases
	$(PYTHON) tests/cases/floorplan/run_cases.py scripts/check_floorplan $(CHECK_OUT)/cases

# sign-off steps of continuous integration
CI_OUT = $(BUILD)/ci
CI_BENCH_CHECKS ?= lock,design,bench,mutants

.PHONY: ci-bench-slice ci-bench-spine ci-early-slice ci-early-spine ci-scan-capture

ci-bench-slice:
	signoff run signoff/$(SLICE).toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/slice_bench

ci-bench-spine:
	signoff run signoff/$(SPINE).toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/spine_bench

ci-early-slice: $(SLICE_PLACED_DB)
	signoff run signoff/$(SLICE).toml --early $(call layout_def,$(SLICE_PLACED_DB)) --out $(CI_OUT)/slice_early

ci-early-spine: $(SPINE_NETLIST)
	signoff run signoff/$(SPINE).toml --early $(SPINE_NETLIST) --out $(CI_OUT)/spine_early

# the capture check and its failing cases on the stitched slice, which has no tree yet
ci-scan-capture: $(SLICE_OUT)/4_stitch.odb
	$(MAKE) --no-print-directory scan-capture-check scan-capture-selftest CAPTURE_SLICE_NETLIST=$(SLICE_OUT)/4_stitch.v

# continuous integration
# three lanes run side by side, each step in a lane after the one before it, and
# every step runs after a failed one too, so one run shows all that is broken
CI_PLACE ?= $(SLICE_OUT)/4_place.faults.txt
CI_EQUIVALENCE ?= $(SLICE_OUT)/equiv/verdict.txt
CI_LANE_SLICE ?= ci-bench-slice
CI_LANE_SPINE ?= ci-bench-spine spine-scan-shift-rtl spine-scan-enable-selftest bench-mode-pulse bench-selftest
CI_LANE_FLOW ?= $(CI_PLACE) $(SLICE_OUT)/4_stitch.odb $(CI_EQUIVALENCE) scan-shift-check scan-shift-selftest ci-scan-capture \
  ci-early-slice ci-early-spine check-floorplan-slice check-floorplan-spine check-floorplan-selftest gating-check gating-check-selftest ci-flow-selftest \
  four-state-check four-state-check-selftest

.PHONY: ci
ci:
	@rm -rf $(CI_OUT)/lanes && mkdir -p $(CI_OUT)/lanes
	@for lane in "$(CI_LANE_SLICE)" "$(CI_LANE_SPINE)" "$(CI_LANE_FLOW)"; do \
	  ( for step in $$lane; do \
	      name=$$(echo $$step | tr '/' '_'); \
	      if $(MAKE) --no-print-directory $$step > $(CI_OUT)/lanes/$$name.log 2>&1; then \
	        echo "pass $$step" >> $(CI_OUT)/lanes/results.txt; \
	      else \
	        echo "fail $$step" >> $(CI_OUT)/lanes/results.txt; \
	      fi; \
	    done ) & \
	done; wait
	@for log in $(CI_OUT)/lanes/*.log; do echo "ci: $$log"; tail -n 40 $$log; done
	@cat $(CI_OUT)/lanes/results.txt
	@passed=$$(grep -c '^pass ' $(CI_OUT)/lanes/results.txt || true); \
	failed=$$(grep -c '^fail ' $(CI_OUT)/lanes/results.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 && test "$$passed" -gt 0

# the placement checks must fail on a constraint that matches nothing and on ports
# without delays, and the equivalence proof on a netlist with one gate changed
.PHONY: ci-flow-selftest flow-case-unmatched flow-case-clocks_only equiv-case
ci-flow-selftest: $(SLICE_PLACED_DB) $(SLICE_OUT)/synth/reference.v
	! $(MAKE) --no-print-directory flow-case-unmatched
	grep -q 'constraint matches nothing: get_ports tile_tx_parity' $(CHECK_OUT)/flow_unmatched.faults.txt
	! $(MAKE) --no-print-directory flow-case-clocks_only
	grep -q 'unconstrained endpoints' $(CHECK_OUT)/flow_clocks_only.faults.txt
	! $(MAKE) --no-print-directory equiv-case
	test ! -f $(CHECK_OUT)/equiv_broken/verdict.txt
	test -s $(CHECK_OUT)/equiv_broken/difference.txt

flow-case-unmatched flow-case-clocks_only: flow-case-%:
	$(call run_layout,flow/common/checks.tcl,$(CHECK_OUT)/flow_$*.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=tests/cases/flow/$*.sdc STAGE_IN=$(SLICE_PLACED_DB) STAGE_OUT=$(CHECK_OUT)/flow_$*)

equiv-case:
	mkdir -p $(CHECK_OUT)
	$(PYTHON) tests/cases/flow/break_netlist.py $(SLICE_OUT)/4_place.v $(CHECK_OUT)/broken.v
	$(call run_equiv,$(SLICE),$(SLICE_OUT)/synth,$(CHECK_OUT)/broken.v,$(CHECK_OUT)/equiv_broken,xclk pclk shift_clk0 shift_clk1 shift_clk2 shift_clk3)
