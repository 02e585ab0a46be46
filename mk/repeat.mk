# every level built twice from the same checkout, and the two compared
# include after the Makefile's slice and spine variables and tools.mk

REPEAT_OUT = $(BUILD)/repeat
REPEAT_LEVELS ?= $(SLICE) $(SPINE)
REPEAT_FILES ?= final.def final.v
# variables given to the second build alone, for the failing case
REPEAT_SECOND ?=

.PHONY: repeat-check repeat-compare repeat-check-selftest

# The spine's floorplan reads the slice's placed DEF, which no rule of its own makes,
# so the slice and its abstract are built by one make and the spine by a second.
# Each build runs one stage at a time on THREADS threads, and the two builds run side
# by side.
repeat_make = $(MAKE) -j1 --no-print-directory BUILD=$(REPEAT_OUT)/$(1) THREADS=$(THREADS) $(2)
repeat_goal = $(REPEAT_OUT)/$(1)/flow/$(2)/final.odb
define repeat_build
{ $(call repeat_make,$(1),$(2)) $(call repeat_goal,$(1),$(SLICE)) \
    $(if $(filter $(SPINE),$(REPEAT_LEVELS)),slice-abstract \
    && $(call repeat_make,$(1),$(2)) $(call repeat_goal,$(1),$(SPINE))); } \
  > $(REPEAT_OUT)/$(1).log 2>&1; echo $$? > $(REPEAT_OUT)/$(1).status
endef

repeat-check:
	rm -rf $(REPEAT_OUT) && mkdir -p $(REPEAT_OUT)
	@echo "repeat: commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), THREADS=$(THREADS), levels $(REPEAT_LEVELS)"
	start=$$(date +%s); \
	  ( $(call repeat_build,a,) ) & \
	  ( $(call repeat_build,b,$(REPEAT_SECOND)) ) & \
	  wait; \
	  echo "repeat: both builds took $$(( ($$(date +%s) - start) / 60 )) min"
	@$(MAKE) --no-print-directory repeat-compare

# A build that failed, a file missing from either build, or a byte that differs fails
# the level. On a difference the first stage whose DEF differs is named as well.
repeat-compare:
	@status=0; \
	for build in a b; do \
	  code=$$(cat $(REPEAT_OUT)/$$build.status 2>/dev/null || echo none); \
	  if [ "$$code" != 0 ]; then \
	    echo "repeat: FAIL build $$build (exit $$code), see $(REPEAT_OUT)/$$build.log"; status=1; \
	  fi; \
	done; \
	for level in $(REPEAT_LEVELS); do \
	  first=$(REPEAT_OUT)/a/flow/$$level; second=$(REPEAT_OUT)/b/flow/$$level; \
	  result=PASS; notes=""; \
	  for file in $(REPEAT_FILES); do \
	    if [ ! -f $$first/$$file ] || [ ! -f $$second/$$file ]; then \
	      result=FAIL; notes="$$notes, $$file missing"; \
	    elif ! cmp -s $$first/$$file $$second/$$file; then \
	      result=FAIL; notes="$$notes, $$file differs from line $$(cmp $$first/$$file $$second/$$file 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')"; \
	    else \
	      notes="$$notes, $$file same ($$(sha256sum < $$first/$$file | cut -c1-16))"; \
	    fi; \
	  done; \
	  if [ $$result = FAIL ]; then \
	    status=1; \
	    for stage in $$(ls -tr $$first/*.def 2>/dev/null); do \
	      if ! cmp -s $$stage $$second/$$(basename $$stage); then \
	        notes="$$notes, first differing stage $$(basename $$stage .def)"; break; \
	      fi; \
	    done; \
	  fi; \
	  echo "repeat: $$result $$level$$notes" | sed 's/, /: /'; \
	done; \
	exit $$status

# The check must fail where the second build differs: its slice is built with a hook
# that mirrors one filler cell after the fill, so that only the final DEF differs, and
# a second run of the comparison finds a netlist removed.
REPEAT_SELFTEST_OUT = $(BUILD)/repeat_selftest
repeat-check-selftest:
	mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory repeat-check REPEAT_OUT=$(REPEAT_SELFTEST_OUT) REPEAT_LEVELS=$(SLICE) \
	  REPEAT_SECOND="PNR_HOOKS=$(CURDIR)/tests/cases/repeat/mirrored_filler.tcl" > $(REPEAT_SELFTEST_OUT).log 2>&1
	grep '^repeat: ' $(REPEAT_SELFTEST_OUT).log
	grep -q '^repeat: FAIL $(SLICE): final.def differs from line [0-9]*, final.v same' $(REPEAT_SELFTEST_OUT).log
	rm $(REPEAT_SELFTEST_OUT)/b/flow/$(SLICE)/final.v
	! $(MAKE) --no-print-directory repeat-compare REPEAT_OUT=$(REPEAT_SELFTEST_OUT) REPEAT_LEVELS=$(SLICE) \
	  > $(REPEAT_SELFTEST_OUT).missing.log 2>&1
	cat $(REPEAT_SELFTEST_OUT).missing.log
	grep -q '^repeat: FAIL $(SLICE): .*final.v missing' $(REPEAT_SELFTEST_OUT).missing.log
	@echo "repeat check fails on a mirrored filler and on a missing netlist as it must"
