# the spine bench's run outside the specification, and the failing cases of the
# bench's own checks, each on a patched copy of the sources in the simulator
# include after tools/tools.mk and the Makefile's variables

BENCH_CASES_OUT = $(BUILD)/sim/bench_cases
BENCH_CASES = enable_seen_reset:mode_pulse late_exchange_clock:scan inverted_revision:apb

.PHONY: bench-mode-pulse bench-selftest

# scan_mode pulsed low for one xclk edge, which the specification forbids (verification.rst)
bench-mode-pulse:
	$(call run_sim,rtl/$(SPINE).f tb/exchange_spine_tb.f,+test=mode_pulse,exchange_spine_tb,$(BUILD)/sim/mode_pulse.log)
	tail -n 1 $(BUILD)/sim/mode_pulse.log | grep -qx 'BENCH PASS'

# each case is a patch of the sources and the bench run that must fail on it
bench-selftest:
	for entry in $(BENCH_CASES); do \
	  case=$${entry%%:*}; run=$${entry##*:}; \
	  rm -rf $(BENCH_CASES_OUT)/$$case && mkdir -p $(BENCH_CASES_OUT)/$$case; \
	  cp -r rtl tb model $(BENCH_CASES_OUT)/$$case/; \
	  patch -s -d $(BENCH_CASES_OUT)/$$case -p1 < tests/cases/bench/$$case.patch || exit 1; \
	  (cd $(BENCH_CASES_OUT)/$$case && ! ($(call run_sim,rtl/$(SPINE).f tb/exchange_spine_tb.f,+test=$$run,exchange_spine_tb,bench.log))) || exit 1; \
	  grep -q '^BENCH FAIL' $(BENCH_CASES_OUT)/$$case/bench.log || exit 1; \
	  echo "$$case: test=$$run fails"; \
	done
