# include after targets.mk (FLAT_SLICE_SIGNOFF, FLAT_SPINE_SIGNOFF, flat_libs) and tools.mk

# shift-mode timing of each level and of the flat spine, at SS and FF
# Each level is read from its sign-off run, as routed and extracted, and the top alone
# sees the slices through their timing views. The sequential libraries are the flat
# timing check's copies, whose clock gates pass the clock under no condition on SE.
SHIFT_TIMING_OUT ?= $(BUILD)/timing/shift
SHIFT_TIMING_SLICE_SIGNOFF ?= $(FLAT_SLICE_SIGNOFF)
SHIFT_TIMING_SPINE_SIGNOFF ?= $(FLAT_SPINE_SIGNOFF)
SHIFT_TIMING_SLICE_VIEW ?= $(SLICE_ABSTRACT)
SHIFT_TIMING_RECORD ?= runs/shift_timing.rst
SHIFT_TIMING_CORNERS = ss ff
SHIFT_TIMING_CORNER_ss := SS
SHIFT_TIMING_CORNER_ff := FF

# shift_timing_session LEVEL MODE CORNER
shift_timing_session = $(call run_layout,scripts/shift_timing.tcl,$(SHIFT_TIMING_OUT)/$(1)_$(2)_$(3).log,\
  TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(SHIFT_TIMING_OUT)/$(1)_$(2)_$(3) \
  TIMING_SDC=constraints/$(if $(filter slice,$(1)),$(SLICE),$(SPINE))_$(2).sdc \
  TIMING_LIBS="$(call flat_libs,$($(SHIFT_TIMING_CORNER_$(3))_LIBS))" \
  TIMING_SLICE_NETLIST=$(SHIFT_TIMING_SLICE_SIGNOFF)/layout/final.v \
  TIMING_SLICE_SPEF=$(SHIFT_TIMING_SLICE_SIGNOFF)/parasitics/$(SHIFT_TIMING_CORNER_$(3)).spef \
  TIMING_TOP_NETLIST=$(SHIFT_TIMING_SPINE_SIGNOFF)/layout/final.v \
  TIMING_TOP_SPEF=$(SHIFT_TIMING_SPINE_SIGNOFF)/parasitics/$(SHIFT_TIMING_CORNER_$(3)).spef \
  TIMING_SLICE_VIEW=$(SHIFT_TIMING_SLICE_VIEW)_$(3).lib)

# The tester's scan enable is constant in shift, so the top and the flat spine are also
# timed in the functional mode for it alone.
SHIFT_TIMING_RUNS = $(foreach corner,$(SHIFT_TIMING_CORNERS),\
  slice_shift_$(corner) top_shift_$(corner) flat_shift_$(corner) top_func_$(corner) flat_func_$(corner))

shift_timing_field = $(word $(1),$(subst _, ,$(2)))

.PHONY: shift-timing

SHIFT_TIMING_INPUTS = $(foreach level,$(SHIFT_TIMING_SLICE_SIGNOFF) $(SHIFT_TIMING_SPINE_SIGNOFF),\
  $(level)/layout/final.v $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef) \
  $(SHIFT_TIMING_SLICE_VIEW)_ss.lib $(SHIFT_TIMING_SLICE_VIEW)_ff.lib \
  $(foreach level,$(SLICE) $(SPINE),constraints/$(level).sdc constraints/$(level)_shift.sdc) constraints/$(SPINE)_func.sdc

$(SHIFT_TIMING_OUT)/%.txt: scripts/shift_timing.tcl $(SHIFT_TIMING_INPUTS) $(call flat_libs,$(SS_LIBS) $(FF_LIBS))
	$(call shift_timing_session,$(call shift_timing_field,1,$*),$(call shift_timing_field,2,$*),$(call shift_timing_field,3,$*))

# The record keeps its own text down to the line that opens the generated part.
shift-timing: $(foreach run,$(SHIFT_TIMING_RUNS),$(SHIFT_TIMING_OUT)/$(run).txt)
	TIMING_STEP=record TIMING_OUT=$(SHIFT_TIMING_OUT) TIMING_RUNS="$(SHIFT_TIMING_RUNS)" TIMING_RECORD=$(SHIFT_TIMING_RECORD) \
	  TIMING_SOURCES="$(SHIFT_TIMING_SLICE_SIGNOFF) $(SHIFT_TIMING_SPINE_SIGNOFF) $(SHIFT_TIMING_SLICE_VIEW)" \
	  tclsh scripts/shift_timing.tcl
