# Farbauti-XS implementation flow

BUILD := build
FLOW_BUILD := $(BUILD)/flow
include tools/tools.mk

SLICE := exchange_slice
SPINE := exchange_spine
SLICE_SDC ?= constraints/$(SLICE).sdc
SPINE_SDC ?= constraints/$(SPINE).sdc
SLICE_OUT := $(FLOW_BUILD)/$(SLICE)
SPINE_OUT := $(FLOW_BUILD)/$(SPINE)

.PHONY: help
help:
	@echo "make slice-synth       synthesize exchange_slice at SS"
	@echo "make slice-floorplan   outline, notch, pins, taps and power grid of the slice"
	@echo "make slice-scan        swap the slice's flops for scan flops"
	@echo "make slice-place       port-buffer strips, placement, repair and legalization"
	@echo "make slice-stitch      scan chains of the placed slice, stitched by location"
	@echo "make slice-groute      global route of the placed slice, congestion and timing"
	@echo "make slice-timing      functional-mode timing of the routed estimate"
	@echo "make slice-cts         clock tree, setup and hold repair at SS and FF"
	@echo "make slice-route       global and detailed routing of the slice, M1 to M6"
	@echo "make slice-final       fill, final DEF, database, netlist and GDS of the slice"
	@echo "make slice-drop        static drop estimate of the routed slice at TT"
	@echo "make slice-images      pictures of the slice under runs/"
	@echo "make slice-abstract    LEF and SS, TT and FF timing views of the slice for the spine"
	@echo "make spine-synth       synthesize exchange_spine with the slice as a black box"
	@echo "make spine-floorplan   outline, slices, turn regions, pins and grid of the top, with its drop estimate"
	@echo "make spine-place       placement of the top's own logic, scan swap and stitching"
	@echo "make spine-cts         clock tree of the top, balanced to the slices' insertion delay"
	@echo "make spine-groute-cts  global route behind the tree, with repair in every mode"
	@echo "make spine-images      pictures of the top under runs/"
	@echo "make check-targets     hold buffers, SLVT and the cell total of all levels, spares apart and their reach"
	@echo "make shift-ir          static drop in shift over both levels, from the spine's shift simulation"
	@echo "make shift-ir-images   IR maps of the slice and the top in shift under runs/"
	@echo "make flat-timing       flat timing of the spine, MODE=func|capture|shift CORNER=ss|ff"
	@echo "make scan-shift-check  shift simulation through every chain of the stitched slice"
	@echo "make spine-scan-shift-check  shift simulation through every chain of the stitched spine, with its shift activity"
	@echo "make spine-scan-shift-rtl  the shift simulation's clock and scan enable checks on the RTL"
	@echo "make spine-scan-enable-tree-selftest  the scan enable tree's check fails on a held enable"
	@echo "make views             hand-off views of both levels under build/views"
	@echo "make views-check       the spine's Liberty against flat timing at its ports"
	@echo "make views-compare     outline, pins, pin order and ports of both levels' views against release 1.0"
	@echo "make shift-timing      shift-mode timing report of both levels and flat (runs/shift_timing.rst)"
	@echo "make ir-maps           static drop maps of both levels at workload power and in shift"
	@echo "make scan-capture-check  load, capture and unload of the final slice netlist, each captured bit against the RTL"
	@echo "make spine-scan-capture-check  the same through the whole spine and its controller"
	@echo "make revision-check    the revision fields on both final netlists and DEFs"
	@echo "make revision-change   bit 1 of each level set to its other value by a via, compared layer by layer"
	@echo "make signoff           both levels in full, then every own check"
	@echo "make repeat-check      both levels built twice from this checkout, final DEF and netlist compared"
	@echo "make repeat-check-selftest  the repeat check fails on a second build that differs"
	@echo "make bench-mode-pulse  the spine bench's run with scan_mode pulsed low, outside the specification"
	@echo "make bench-selftest    the spine bench fails on each patch of tests/cases/bench"
	@echo "make gating-check      gated clocks stay quiet in the compute phase"
	@echo "make four-state-check  no control output is unknown after reset"
	@echo "make ci-flow           slice through placement, its checks and the equivalence proof"
	@echo "make ci                every step of continuous integration"
	@echo "make clean-flow        remove $(FLOW_BUILD)"
	@echo "SLICE_SDC and SPINE_SDC name the flow constraints, SLICE_FILES and SPINE_FILES the"
	@echo "RTL file lists (defaults in constraints/ and rtl/)."

# Content stamps: a stamp is rewritten only when the sha256 of its file changes,
# so a stage reruns when the content of an input changes, not its date. No file is
# intermediate, since make looks through an intermediate stamp at the date of the file
# behind it, and a stage rebuilt to the same content then reran everything after it.
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
.PHONY: FORCE
FORCE:
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

filelist = $(shell sed -e 's/[#].*//' -e '/^[[:space:]]*$$/d' $(1) 2>/dev/null)
COMMON_FLOW := flow/common/setup.tcl tools/layout_hooks.tcl

# layout_stage BLOCK SDC STAGE SCRIPT INPUT EXTRA_INPUTS
# INPUT is the database (or netlist) that the stage starts from.
define layout_stage
$(FLOW_BUILD)/$(1)/$(3).odb: $(call stamp,$(5) $(2) $(4) $(6) $(COMMON_FLOW) flow/$(1)/setup.tcl)
	$$(call run_layout,$(4),$(FLOW_BUILD)/$(1)/$(3).log,\
	  BLOCK_DIR=flow/$(1) FLOW_SDC=$(2) STAGE_IN=$(5) NETLIST=$(5) STAGE_OUT=$(FLOW_BUILD)/$(1)/$(3))
endef

# slice
SLICE_FILES ?= rtl/$(SLICE).f
SLICE_RTL := $(SLICE_FILES) $(call filelist,$(SLICE_FILES))
$(SLICE_OUT)/synth/netlist.v: $(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)
	$(call run_synth,$(SLICE),$(SLICE_FILES),$(SLICE_SDC),$(SLICE_OUT)/synth,)
$(SLICE_OUT)/synth/reference.v: $(SLICE_OUT)/synth/netlist.v ;

SLICE_FLOORPLAN := $(addprefix flow/$(SLICE)/,floorplan.tcl outline.tcl ports.tcl pins.tcl pdn.tcl) flow/common/tracks.tcl
$(eval $(call layout_stage,$(SLICE),$(SLICE_SDC),2_floorplan,flow/$(SLICE)/floorplan.tcl,$(SLICE_OUT)/synth/netlist.v,$(SLICE_FLOORPLAN)))
$(eval $(call layout_stage,$(SLICE),$(SLICE_SDC),3_scan,flow/common/scan_swap.tcl,$(SLICE_OUT)/2_floorplan.odb,))
$(eval $(call layout_stage,$(SLICE),$(SLICE_SDC),4_place,flow/$(SLICE)/place.tcl,$(SLICE_OUT)/3_scan.odb,flow/$(SLICE)/ports.tcl flow/$(SLICE)/strips.tcl flow/common/spares.tcl flow/common/reports.tcl))
$(eval $(call layout_stage,$(SLICE),$(SLICE_SDC),5_groute,flow/common/groute.tcl,$(SLICE_OUT)/4_place.odb,flow/common/reports.tcl))

# the stage writes its DEF beside its database, and the spine's floorplan reads it
$(SLICE_OUT)/4_place.def: $(SLICE_OUT)/4_place.odb ;

$(SLICE_OUT)/4_place.faults.txt: $(call stamp,$(SLICE_OUT)/4_place.odb $(SLICE_SDC) flow/common/checks.tcl)
	$(call run_layout,flow/common/checks.tcl,$(SLICE_OUT)/4_place.checks.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_SDC) STAGE_IN=$(SLICE_OUT)/4_place.odb STAGE_OUT=$(SLICE_OUT)/4_place)

# timing in the functional mode, on the routed estimate
SLICE_FUNC_SDC ?= constraints/$(SLICE)_func.sdc
$(SLICE_OUT)/5_groute.func.timing.txt: $(call stamp,$(SLICE_OUT)/5_groute.odb $(SLICE_FUNC_SDC) flow/common/timing.tcl)
	$(call run_layout,flow/common/timing.tcl,$(SLICE_OUT)/5_groute.func.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_FUNC_SDC) STAGE_IN=$(SLICE_OUT)/5_groute.odb \
	  STAGE_OUT=$(SLICE_OUT)/5_groute.func TIMING_ROUTED=1 TIMING_GUIDES=$(SLICE_OUT)/5_groute.guide)

# abstract for the spine: LEF and one timing view a corner, from the routed slice with
# its wires as sign-off extracts them (mk/signoff.mk) and the constraints without input
# drivers
SLICE_VIEWS_SDC ?= constraints/$(SLICE)_views.sdc
SLICE_ABSTRACT := $(SLICE_OUT)/abstract/$(SLICE)
SLICE_ABSTRACT_INPUTS := $(SLICE_OUT)/final.odb $(SLICE_ABSTRACT).spef $(SLICE_VIEWS_SDC) flow/common/abstract.tcl flow/common/setup.tcl
abstract_session = $(call run_layout,flow/common/abstract.tcl,$(SLICE_ABSTRACT)_$(1).log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_VIEWS_SDC) STAGE_IN=$(SLICE_OUT)/final.odb TREE_BUILT=1 \
	  ABSTRACT_OUT=$(SLICE_ABSTRACT) ABSTRACT_PARASITICS=$(SLICE_ABSTRACT).spef ABSTRACT_CORNER=$(1) CORNER_LIBS="$(2)" $(3))
$(SLICE_ABSTRACT).lef $(SLICE_ABSTRACT)_ss.lib &: $(call stamp,$(SLICE_ABSTRACT_INPUTS))
	$(call abstract_session,ss,$(SS_LIBS),ABSTRACT_LEF=$(SLICE_ABSTRACT).lef)
$(SLICE_ABSTRACT)_ff.lib: $(call stamp,$(SLICE_ABSTRACT_INPUTS))
	$(call abstract_session,ff,$(FF_LIBS),)
$(SLICE_ABSTRACT)_tt.lib: $(call stamp,$(SLICE_ABSTRACT_INPUTS))
	$(call abstract_session,tt,$(TT_LIBS),)

# scan stitching, after placement
include mk/scan.mk
include mk/scan_spine.mk
include mk/scan_capture.mk

# clock tree, routing and the final layout
SLICE_CTS_IN := $(SLICE_OUT)/4_stitch.odb
SLICE_CORNERS := CORNERS="ss ff"
SLICE_TREE := TREE_BUILT=1 $(SLICE_CORNERS)
SLICE_STAGE_FLOW := $(SLICE_SDC) $(COMMON_FLOW) flow/$(SLICE)/setup.tcl flow/common/reports.tcl
# the shift constraints time the apb and scan ports against the phases
SLICE_SHIFT_SDC ?= constraints/$(SLICE)_shift.sdc
$(SLICE_OUT)/6_cts.odb: $(call stamp,$(SLICE_CTS_IN) flow/common/cts.tcl $(SLICE_STAGE_FLOW))
	$(call run_layout,flow/common/cts.tcl,$(SLICE_OUT)/6_cts.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_SDC) STAGE_IN=$(SLICE_CTS_IN) STAGE_OUT=$(SLICE_OUT)/6_cts $(SLICE_CORNERS))
$(SLICE_OUT)/6_hold.odb: $(call stamp,$(SLICE_OUT)/6_cts.odb flow/common/hold.tcl $(SLICE_SHIFT_SDC) $(SLICE_STAGE_FLOW))
	$(call run_layout,flow/common/hold.tcl,$(SLICE_OUT)/6_hold.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_SHIFT_SDC) STAGE_IN=$(SLICE_OUT)/6_cts.odb STAGE_OUT=$(SLICE_OUT)/6_hold $(SLICE_TREE))
$(SLICE_OUT)/7_groute.odb: $(call stamp,$(SLICE_OUT)/6_hold.odb flow/common/groute.tcl $(SLICE_STAGE_FLOW))
	$(call run_layout,flow/common/groute.tcl,$(SLICE_OUT)/7_groute.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_SDC) STAGE_IN=$(SLICE_OUT)/6_hold.odb STAGE_OUT=$(SLICE_OUT)/7_groute $(SLICE_TREE))
$(SLICE_OUT)/8_route.odb: $(call stamp,$(SLICE_OUT)/7_groute.odb flow/common/droute.tcl $(SLICE_STAGE_FLOW))
	$(call run_layout,flow/common/droute.tcl,$(SLICE_OUT)/8_route.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_SDC) STAGE_IN=$(SLICE_OUT)/7_groute.odb STAGE_OUT=$(SLICE_OUT)/8_route \
	  STAGE_GUIDES=$(SLICE_OUT)/7_groute.guide $(SLICE_TREE))
$(SLICE_OUT)/final.odb: $(call stamp,$(SLICE_OUT)/8_route.odb flow/common/final.tcl flow/common/revision.tcl $(SLICE_STAGE_FLOW))
	$(call run_layout,flow/common/final.tcl,$(SLICE_OUT)/final.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_SDC) STAGE_IN=$(SLICE_OUT)/8_route.odb STAGE_OUT=$(SLICE_OUT)/final $(SLICE_TREE))

# GDS: the final DEF with the kit's cell layouts, cells kept as instances
$(SLICE_OUT)/final.gds: $(call stamp,$(SLICE_OUT)/final.odb flow/common/def2gds.py)
	klayout -zz -rd layout_def=$(SLICE_OUT)/final.def -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -r flow/common/def2gds.py \
	  > $(SLICE_OUT)/final.gds.log 2>&1 || (tail -20 $(SLICE_OUT)/final.gds.log; exit 1)

# static drop estimate of the routed slice at the typical corner
$(SLICE_OUT)/final.drop.txt: $(call stamp,$(SLICE_OUT)/final.odb $(SLICE_FUNC_SDC) flow/common/drop.tcl flow/$(SLICE)/setup.tcl)
	$(call run_layout,flow/common/drop.tcl,$(SLICE_OUT)/final.drop.log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=$(SLICE_FUNC_SDC) STAGE_IN=$(SLICE_OUT)/final.odb STAGE_OUT=$(SLICE_OUT)/final.drop \
	  TREE_BUILT=1 CORNER_LIBS="$(TT_LIBS)")

# timing of a stage in one mode at SS and FF: slice_timing STAGE MODE ESTIMATE
define slice_timing
$(SLICE_OUT)/$(1).$(2).timing.txt: $(call stamp,$(SLICE_OUT)/$(1).odb constraints/$(SLICE)_$(2).sdc flow/common/timing.tcl)
	$$(call run_layout,flow/common/timing.tcl,$(SLICE_OUT)/$(1).$(2).log,\
	  BLOCK_DIR=flow/$(SLICE) FLOW_SDC=constraints/$(SLICE)_$(2).sdc STAGE_IN=$(SLICE_OUT)/$(1).odb \
	  STAGE_OUT=$(SLICE_OUT)/$(1).$(2) $(SLICE_TREE) $(3))
endef
$(foreach mode,func shift,$(eval $(call slice_timing,6_hold,$(mode),)))
$(foreach mode,func shift,$(eval $(call slice_timing,7_groute,$(mode),TIMING_ROUTED=1 TIMING_GUIDES=$(SLICE_OUT)/7_groute.guide)))
$(foreach mode,func shift,$(eval $(call slice_timing,final,$(mode),TIMING_EXTRACTED=1)))
stage_timing = $(foreach mode,func shift,$(SLICE_OUT)/$(1).$(mode).timing.txt)

.PHONY: slice-cts slice-route slice-final slice-drop
slice-cts: $(SLICE_OUT)/6_hold.odb $(call stage_timing,6_hold)
slice-route: $(SLICE_OUT)/8_route.odb $(call stage_timing,7_groute)
slice-final: $(SLICE_OUT)/final.odb $(SLICE_OUT)/final.gds $(call stage_timing,final)
slice-drop: $(SLICE_OUT)/final.drop.txt

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-groute slice-timing slice-images slice-abstract
slice-abstract: $(SLICE_ABSTRACT).lef $(SLICE_ABSTRACT)_ss.lib $(SLICE_ABSTRACT)_ff.lib $(SLICE_ABSTRACT)_tt.lib
slice-synth: $(SLICE_OUT)/synth/netlist.v
slice-floorplan: $(SLICE_OUT)/2_floorplan.odb
slice-scan: $(SLICE_OUT)/3_scan.odb
slice-place: $(SLICE_OUT)/4_place.odb
slice-groute: $(SLICE_OUT)/5_groute.odb
slice-timing: $(SLICE_OUT)/5_groute.func.timing.txt

# pictures
# image DEF PNG WIDTH [LAYERS]
define image
	IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_WIDTH=$(3) $(if $(4),IMAGE_LAYERS="$(4)") QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/image.tcl > $(FLOW_BUILD)/$(notdir $(2)).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(notdir $(2)).log; exit 1)
endef
runs/slice_floorplan.png: $(call stamp,$(SLICE_OUT)/2_floorplan.odb flow/common/image.tcl)
	$(call image,$(SLICE_OUT)/2_floorplan.def,$@,640)
runs/slice_placement.png: $(call stamp,$(SLICE_OUT)/4_place.odb flow/common/image.tcl)
	$(call image,$(SLICE_OUT)/4_place.def,$@,560)
runs/slice_congestion.png: $(call stamp,$(SLICE_OUT)/5_groute.odb flow/common/congestion_map.py)
	python3 flow/common/congestion_map.py $(SLICE_OUT)/5_groute.congestion.rpt $(SLICE_OUT)/5_groute.def $@
runs/slice_routed.png: $(call stamp,$(SLICE_OUT)/final.odb flow/common/image.tcl)
	IMAGE_WIRES=1 $(call image,$(SLICE_OUT)/final.def,$@,560,M2 M3 M4 M5 M6)
slice-images: runs/slice_floorplan.png runs/slice_placement.png runs/slice_congestion.png runs/slice_routed.png

# spine
SPINE_FILES ?= rtl/$(SPINE).f
SPINE_RTL := $(SPINE_FILES) $(call filelist,$(SPINE_FILES))
$(SPINE_OUT)/synth/netlist.v: $(call stamp,$(SPINE_RTL) $(SPINE_SDC) tools/synth.tcl tools/tools.mk)
	$(call run_synth,$(SPINE),$(SPINE_FILES),$(SPINE_SDC),$(SPINE_OUT)/synth,$(SLICE))
.PHONY: spine-synth
spine-synth: $(SPINE_OUT)/synth/netlist.v

# clock gating over a compute-phase window, with the kit's cell models
.PHONY: gating-check
gating-check:
	$(call run_sim,rtl/$(SPINE).f,tb/gating_check_tb.sv,gating_check_tb,$(BUILD)/sim/gating_check.log)
	tail -n 1 $(BUILD)/sim/gating_check.log | grep -qx 'GATING PASS'

# the check must fail on a copy of the RTL whose drain window is one cycle short
.PHONY: gating-check-selftest
# each bad case must fail the check: a drain window cut short, and a lane enable that
# one injection data gate ignores
GATING_CASES := short_drain lane_enable_ignored
gating-check-selftest:
	set -e; for case in $(GATING_CASES); do \
	  rm -rf $(BUILD)/sim/$$case && mkdir -p $(BUILD)/sim/$$case; \
	  cp -r rtl tb $(BUILD)/sim/$$case/; \
	  patch -s -d $(BUILD)/sim/$$case -p1 < tests/cases/gating/$$case.patch; \
	  (cd $(BUILD)/sim/$$case && ! ($(call run_sim,rtl/$(SPINE).f,tb/gating_check_tb.sv,gating_check_tb,gating_check.log))); \
	  grep -q 'GATING FAIL' $(BUILD)/sim/$$case/gating_check.log; \
	  echo "gating check fails on $$case as it must"; \
	done

# no control output of the spine is unknown after reset, in a four-state simulation
.PHONY: four-state-check
four-state-check:
	$(call run_sim,rtl/$(SPINE).f,tb/four_state_tb.sv,four_state_tb,$(BUILD)/sim/four_state.log)
	tail -n 1 $(BUILD)/sim/four_state.log | grep -qx 'FOUR-STATE PASS'

# the check must fail on a copy of the RTL whose clear requests have no reset
.PHONY: four-state-check-selftest
four-state-check-selftest:
	rm -rf $(BUILD)/sim/clear_reset && mkdir -p $(BUILD)/sim/clear_reset
	cp -r rtl tb $(BUILD)/sim/clear_reset/
	patch -s -d $(BUILD)/sim/clear_reset -p1 < tests/cases/four_state/clear_reset.patch
	cd $(BUILD)/sim/clear_reset && ! ($(call run_sim,rtl/$(SPINE).f,tb/four_state_tb.sv,four_state_tb,four_state.log))
	grep -q 'FOUR-STATE FAIL' $(BUILD)/sim/clear_reset/four_state.log

# continuous integration
$(SLICE_OUT)/equiv/verdict.txt: $(call stamp,$(SLICE_OUT)/4_stitch.odb $(SLICE_OUT)/synth/reference.v tools/tools.mk)
	$(call run_equiv,$(SLICE),$(SLICE_OUT)/synth,$(SLICE_OUT)/4_stitch.v,$(SLICE_OUT)/equiv,xclk pclk shift_clk0 shift_clk1 shift_clk2 shift_clk3)

.PHONY: ci-flow
ci-flow: THREADS := 8
ci-flow: $(SLICE_OUT)/4_place.faults.txt $(SLICE_OUT)/equiv/verdict.txt

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# checks and continuous integration
include mk/checks.mk

# spine layout
include flow/exchange_spine/spine.mk

# own target checks and flat timing
include mk/targets.mk
include mk/ir.mk
include mk/signoff.mk
include mk/shift_timing.mk
include mk/revision.mk
include mk/views_compare.mk
include mk/repeat.mk
include mk/bench.mk
