# the hand-off views against those of release 1.0
# include after the flow's variables (BUILD)

PYTHON ?= python3
VIEWS_COMPARE_IN ?= $(BUILD)/views
VIEWS_COMPARE_OUT = $(BUILD)/views_compare
VIEWS_TABLE ?= tests/cases/views/release_1.0.txt
VIEWS_MANIFEST ?= runs/release_1.0_manifest.sha256

.PHONY: views-compare views-compare-selftest views-table

# outline, pins and their order along each edge, and the Liberty and netlist ports of
# the views that make views wrote
views-compare:
	@mkdir -p $(VIEWS_COMPARE_OUT)
	$(PYTHON) scripts/compare_views compare $(VIEWS_COMPARE_IN) --table $(VIEWS_TABLE) --manifest $(VIEWS_MANIFEST) \
	  > $(VIEWS_COMPARE_OUT)/compare.txt; \
	  status=$$?; cat $(VIEWS_COMPARE_OUT)/compare.txt; exit $$status

# An unchanged copy of the views must pass. Copies with one slice pin moved, one spine
# port renamed in the LEF and one slice port renamed in the netlist must each fail on
# that item and name the pin.
VIEWS_CASES = $(VIEWS_COMPARE_OUT)/cases
views_case = $(PYTHON) tests/cases/views/break_views.py $(VIEWS_COMPARE_IN) $(VIEWS_CASES)/$(1) $(1)
views_case_check = $(PYTHON) scripts/compare_views compare $(VIEWS_CASES)/$(1) --table $(VIEWS_TABLE) > $(VIEWS_CASES)/$(1).txt
views-compare-selftest:
	rm -rf $(VIEWS_CASES) && mkdir -p $(VIEWS_CASES)
	$(call views_case,copy)
	$(call views_case_check,copy)
	$(call views_case,moved_pin)
	! $(call views_case_check,moved_pin)
	grep -q '^FAIL exchange_slice pins: .*pins moved or reshaped (ring_in_data\[5\] at M3 ' $(VIEWS_CASES)/moved_pin.txt
	grep -q '^FAIL exchange_slice pin order: .*ring_in_data\[5\]' $(VIEWS_CASES)/moved_pin.txt
	$(call views_case,renamed_port)
	! $(call views_case_check,renamed_port)
	grep -q '^FAIL exchange_spine pins: .*1 pins missing (apb_psel).*1 new pins (apb_sel)' $(VIEWS_CASES)/renamed_port.txt
	$(call views_case,renamed_netlist_port)
	! $(call views_case_check,renamed_netlist_port)
	grep -q '^FAIL exchange_slice netlist ports: .*1 ports missing (exchange_en)' $(VIEWS_CASES)/renamed_netlist_port.txt
	grep '^FAIL ' $(VIEWS_CASES)/*.txt
	@echo "views-compare-selftest: the copy passes and each changed view fails on its item"

# the table is written from a release's views, VIEWS_REFERENCE, and committed
VIEWS_REFERENCE_SOURCE ?= the release 1.0 views, as make views wrote them for commit 5f31f71 (runs/release_1.0_manifest.sha256)
views-table:
	@test -n "$(VIEWS_REFERENCE)" || { echo "views-table: VIEWS_REFERENCE must name the release's views folder"; exit 2; }
	$(PYTHON) scripts/compare_views table $(VIEWS_REFERENCE) --out $(VIEWS_TABLE) --source "$(VIEWS_REFERENCE_SOURCE)"
