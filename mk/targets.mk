# include after the flow's variables (SLICE, SPINE, SLICE_OUT, SPINE_OUT, BUILD) and the kit's lists of tools.mk

PYTHON ?= python3
TARGETS_OUT = $(BUILD)/targets

# the latest layout of a level: its final DEF, or else that of its last stage
TARGETS_SLICE_STAGES ?= 4_place 4_stitch 5_groute 6_cts 6_hold 7_groute 8_route final
TARGETS_SPINE_STAGES ?= 4_place 4_stitch 4_scan_enable 4_repair 5_groute 6_cts 6_shift 6_func 6_hold 7_groute 7_hold 8_route final
latest_stage = $(lastword $(foreach stage,$(2),$(if $(wildcard $(1)/$(stage).def),$(stage))))
TARGETS_SLICE_DEF ?= $(SLICE_OUT)/$(call latest_stage,$(SLICE_OUT),$(TARGETS_SLICE_STAGES)).def
TARGETS_SPINE_DEF ?= $(SPINE_OUT)/$(call latest_stage,$(SPINE_OUT),$(TARGETS_SPINE_STAGES)).def

.PHONY: check-targets check-targets-selftest flat-timing flat-timing-selftest

# hold buffers, SLVT share, spare cells and their reach, and the placed cells of all levels
TARGETS_PENDING ?= signoff/pending
check-targets:
	@mkdir -p $(TARGETS_OUT)
	$(PYTHON) scripts/check_targets --slice $(TARGETS_SLICE_DEF) --top $(TARGETS_SPINE_DEF) --pending $(TARGETS_PENDING) \
	  > $(TARGETS_OUT)/targets.txt; \
	  status=$$?; cat $(TARGETS_OUT)/targets.txt; exit $$status

# the check runs on generated layouts that meet every target and on copies that each
# break one or cannot be read, and every copy must fail on its own item
check-targets-selftest:
	rm -rf $(TARGETS_OUT)/cases
	$(PYTHON) tests/cases/targets/make_cases.py $(TARGETS_OUT)/cases
	$(PYTHON) tests/cases/targets/run_cases.py scripts/check_targets $(TARGETS_OUT)/cases

# flat timing: MODE is func, capture or shift, CORNER ss or ff
MODE ?= func
CORNER ?= ss
FLAT_OUT = $(TARGETS_OUT)/flat
FLAT_LIB_DIR = $(TARGETS_OUT)/liberty
FLAT_CORNER_NAME_ss := SS
FLAT_CORNER_NAME_ff := FF
FLAT_CORNER_NAME = $(FLAT_CORNER_NAME_$(CORNER))

# The kit's clock gates pass the clock under a condition on ENA and SE, which the timer
# evaluates under case analysis. With scan_en held high in shift, every register behind
# a gate is then left unclocked, so the timer reads copies without that condition.
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))
FLAT_LIBS = $(call flat_libs,$($(FLAT_CORNER_NAME)_LIBS))
$(FLAT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	grep -q '^ *when : "(ENA) + (!ENA \* SE)";$$' $<
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@

# Each level is read from its sign-off run, as routed and extracted. Until the spine has
# one, its latest layout is read with parasitics estimated from its placement, and its
# clocks are propagated only from its clock tree stage on.
FLAT_SLICE_SIGNOFF ?= $(BUILD)/signoff_full/$(SLICE)
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_SIGNOFF)/parasitics/$(FLAT_CORNER_NAME).spef
FLAT_SPINE_SIGNOFF ?= $(BUILD)/signoff_full/$(SPINE)
FLAT_SPINE_SIGNED = $(wildcard $(FLAT_SPINE_SIGNOFF)/layout/final.v)
FLAT_SPINE_STAGE = $(call latest_stage,$(SPINE_OUT),$(TARGETS_SPINE_STAGES))
FLAT_SPINE_ESTIMATE = $(FLAT_OUT)/$(SPINE)_$(FLAT_SPINE_STAGE).spef
FLAT_SPINE_TREE = $(if $(FLAT_SPINE_SIGNED)$(filter 6_% 7_% 8_% final,$(FLAT_SPINE_STAGE)),1,0)
FLAT_SPINE_RESULT = $(if $(filter func-ss,$(MODE)-$(CORNER)),$(wildcard $(SPINE_OUT)/$(FLAT_SPINE_STAGE).paths.txt))
FLAT_RUN = $(FLAT_OUT)/$(MODE)_$(CORNER)

flat_spine = $(if $(FLAT_SPINE_SIGNED),\
  FLAT_TOP_NETLIST=$(FLAT_SPINE_SIGNED) FLAT_TOP_SPEF=$(FLAT_SPINE_SIGNOFF)/parasitics/$(FLAT_CORNER_NAME).spef \
  FLAT_TOP_PARASITICS=extracted FLAT_TOP_TREE=1,\
  FLAT_TOP_NETLIST=$(SPINE_OUT)/$(FLAT_SPINE_STAGE).v FLAT_TOP_SPEF=$(FLAT_SPINE_ESTIMATE) \
  FLAT_TOP_PARASITICS=estimated FLAT_TOP_TREE=$(FLAT_SPINE_TREE) FLAT_TOP_RESULT=$(FLAT_SPINE_RESULT))

$(FLAT_OUT)/$(SPINE)_%.spef: $(SPINE_OUT)/%.def scripts/top_parasitics.tcl
	@mkdir -p $(dir $@)
	BLOCK_LEFS="$(SLICE_LEF)" ESTIMATE_LIBS="$(SS_LIBS)" ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
	  openroad -no_splash -exit scripts/top_parasitics.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

flat-timing: $(call flat_libs,$(SS_LIBS) $(FF_LIBS)) $(if $(FLAT_SPINE_SIGNED)$(FLAT_SPINE_STAGE),$(if $(FLAT_SPINE_SIGNED),,$(FLAT_SPINE_ESTIMATE)))
	@case "$(MODE)-$(CORNER)" in func-ss|func-ff|capture-ss|capture-ff|shift-ss|shift-ff) ;; \
	  *) echo "flat-timing: MODE must be func, capture or shift and CORNER ss or ff"; exit 2 ;; esac
	@test -n "$(FLAT_SPINE_SIGNED)$(FLAT_SPINE_STAGE)" || { echo "flat-timing: no layout of $(SPINE)"; exit 2; }
	@mkdir -p $(FLAT_OUT)
	env FLAT_MODE=$(MODE) FLAT_CORNER=$(CORNER) FLAT_SDC=constraints/$(SPINE)_$(MODE).sdc FLAT_OUT=$(FLAT_RUN) \
	  FLAT_LIBS="$(FLAT_LIBS)" FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(flat_spine) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_RUN).log 2>&1; \
	  status=$$?; grep '^flat: ' $(FLAT_RUN).log; exit $$status

# the script must fail on a hop slower than a period, on a slice netlist whose port
# widths differ from the top's instances and on missing parasitics, in a generated spine
# of one register a slice
flat-timing-selftest: $(call flat_libs,$(SS_LIBS))
	rm -rf $(TARGETS_OUT)/flat_cases
	$(PYTHON) tests/cases/targets/make_flat_cases.py $(TARGETS_OUT)/flat_cases
	FLAT_LIBS="$(call flat_libs,$(SS_LIBS))" \
	  $(PYTHON) tests/cases/targets/run_flat_cases.py scripts/flat_timing.tcl $(TARGETS_OUT)/flat_cases
