# hand-off views and the full sign-off of both levels
# include after the slice, spine and target rules

.PHONY: views signoff signoff-slice signoff-spine signoff-scripts flat-libs

# views
# Both levels' timing views are written one corner a session from the routed layout, on
# the wires as sign-off extracts them and from constraints without input drivers. The
# kit has one set of extraction rules, so one SPEF a level serves SS, TT and FF.
VIEWS_OUT = $(BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func capture shift

# view_parasitics DEF BLOCK_LEFS SPEF
# Extraction runs in openroad, as sign-off's does, since the layout tool's own gave the
# slice about 10% more wire capacitance.
define view_parasitics
mkdir -p $(dir $(3))
env BLOCK_LEFS="$(2)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(3) openroad -no_splash -threads $(THREADS) \
  -exit scripts/view_parasitics.tcl > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)
endef
$(SLICE_ABSTRACT).spef: $(call stamp,$(SLICE_OUT)/final.odb scripts/view_parasitics.tcl)
	$(call view_parasitics,$(SLICE_OUT)/final.def,,$@)

# spine
# The spine's setup reads the slice's view of the corner that CORNERS names.
SPINE_VIEWS_SDC ?= constraints/$(SPINE)_views.sdc
SPINE_ABSTRACT := $(SPINE_OUT)/abstract/$(SPINE)
SLICE_VIEW_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(SLICE_ABSTRACT)_$(corner).lib)
SPINE_VIEW_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(SPINE_ABSTRACT)_$(corner).lib)
$(SPINE_ABSTRACT).spef: $(call stamp,$(SPINE_OUT)/final.odb $(SLICE_LEF) scripts/view_parasitics.tcl)
	$(call view_parasitics,$(SPINE_OUT)/final.def,$(SLICE_LEF),$@)

SPINE_ABSTRACT_INPUTS := $(SPINE_OUT)/final.odb $(SPINE_ABSTRACT).spef $(SPINE_VIEWS_SDC) constraints/$(SPINE).sdc \
  $(SLICE_LEF) $(SLICE_VIEW_LIBS) flow/common/abstract.tcl flow/common/setup.tcl flow/$(SPINE)/setup.tcl
spine_abstract_session = $(call run_layout,flow/common/abstract.tcl,$(SPINE_ABSTRACT)_$(1).log,\
	  BLOCK_DIR=flow/$(SPINE) FLOW_SDC=$(SPINE_VIEWS_SDC) BLOCK_LEFS=$(SLICE_LEF) BLOCK_LIBS= \
	  SLICE_SS_LIB=$(SLICE_ABSTRACT)_ss.lib SLICE_TT_LIB=$(SLICE_ABSTRACT)_tt.lib SLICE_FF_LIB=$(SLICE_ABSTRACT)_ff.lib \
	  STAGE_IN=$(SPINE_OUT)/final.odb TREE_BUILT=1 CORNERS=$(1) ABSTRACT_OUT=$(SPINE_ABSTRACT) ABSTRACT_CORNER=$(1) \
	  ABSTRACT_PARASITICS=$(SPINE_ABSTRACT).spef $(2))
$(SPINE_ABSTRACT).tool.lef $(SPINE_ABSTRACT)_ss.lib &: $(call stamp,$(SPINE_ABSTRACT_INPUTS))
	$(call spine_abstract_session,ss,ABSTRACT_LEF=$(SPINE_ABSTRACT).tool.lef)
$(SPINE_ABSTRACT)_tt.lib: $(call stamp,$(SPINE_ABSTRACT_INPUTS))
	$(call spine_abstract_session,tt,)
$(SPINE_ABSTRACT)_ff.lib: $(call stamp,$(SPINE_ABSTRACT_INPUTS))
	$(call spine_abstract_session,ff,)

# The hand-off LEF keeps the layout tool's signal pins, takes the M9 straps as supply
# pins and leaves the notches open below M7.
$(SPINE_ABSTRACT).lef: $(call stamp,$(SPINE_ABSTRACT).tool.lef $(SPINE_OUT)/final.odb scripts/spine_lef.tcl)
	$(call run_layout,scripts/spine_lef.tcl,$@.log,\
	  BLOCK_LEFS=$(SLICE_LEF) SPINE_DB=$(SPINE_OUT)/final.odb LEF_IN=$(SPINE_ABSTRACT).tool.lef LEF_OUT=$@)

# the spine's Liberty against flat timing of its netlist, port by port, at SS and FF
VIEWS_CHECK_OUT = $(BUILD)/views_check
VIEWS_TOLERANCE ?= 1
VIEWS_LIBS_ss = $(SS_LIBS)
VIEWS_LIBS_ff = $(FF_LIBS)
VIEWS_CHECK_INPUTS := $(SPINE_OUT)/final.v $(SLICE_OUT)/final.v $(SPINE_ABSTRACT).spef $(SLICE_ABSTRACT).spef \
  $(SPINE_ABSTRACT)_ss.lib $(SPINE_ABSTRACT)_ff.lib
# views_check_env KIND CORNER LIBERTY OUT
views_check_env = VIEWS_KIND=$(1) VIEWS_OUT=$(4) VIEWS_TOP_NETLIST=$(SPINE_OUT)/final.v VIEWS_SDC=constraints/$(SPINE).sdc \
  VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_SLICE_NETLIST=$(SLICE_OUT)/final.v VIEWS_TOP_SPEF=$(SPINE_ABSTRACT).spef \
  VIEWS_SLICE_SPEF=$(SLICE_ABSTRACT).spef VIEWS_LIB=$(3) VIEWS_FLAT_TSV=$(VIEWS_CHECK_OUT)/$(2).flat.tsv \
  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE)

# views_check_corner CORNER
define views_check_corner
$(call run_layout,scripts/views_check.tcl,$(VIEWS_CHECK_OUT)/$(1).flat.log,$(call views_check_env,flat,$(1),,$(VIEWS_CHECK_OUT)/$(1)))
$(call run_layout,scripts/views_check.tcl,$(VIEWS_CHECK_OUT)/$(1).view.log,\
  $(call views_check_env,view,$(1),$(SPINE_ABSTRACT)_$(1).lib,$(VIEWS_CHECK_OUT)/$(1)))
grep '^views: ' $(VIEWS_CHECK_OUT)/$(1).txt
endef

.PHONY: views-check views-check-selftest
views-check: $(VIEWS_CHECK_INPUTS)
	$(call views_check_corner,ss)
	$(call views_check_corner,ff)

# the check must fail on a copy of the FF view whose hold check at one tile input is
# 10 ps short
views-check-selftest: views-check
	$(PYTHON) tests/cases/views/shorten_hold.py $(SPINE_ABSTRACT)_ff.lib $(VIEWS_CHECK_OUT)/short_hold.lib 'tile_tx_data[0]' 10
	! env $(call views_check_env,view,ff,$(VIEWS_CHECK_OUT)/short_hold.lib,$(VIEWS_CHECK_OUT)/short_hold) \
	  $(PNR_EXE) -exit scripts/views_check.tcl > $(VIEWS_CHECK_OUT)/short_hold.log 2>&1
	grep -q '^views: tile inputs  *hold .* tile_tx_data\[0\]$$' $(VIEWS_CHECK_OUT)/short_hold.txt

# collection
# Each level's views take the level's name. The manifest hashes every file, source.txt
# among them, which names the commit of the checkout and the layouts the views come from.
SLICE_HANDOFF := $(SLICE_OUT)/final.gds $(SLICE_OUT)/final.v $(SLICE_ABSTRACT).lef $(SLICE_VIEW_LIBS) $(SLICE_ABSTRACT).spef
SPINE_HANDOFF := $(SPINE_OUT)/final.gds $(SPINE_OUT)/final.v $(SPINE_ABSTRACT).lef $(SPINE_VIEW_LIBS) $(SPINE_ABSTRACT).spef
level_sdc = constraints/$(1).sdc $(foreach mode,$(VIEWS_MODES),constraints/$(1)_$(mode).sdc)
# collect LEVEL OUT ABSTRACT
define collect
mkdir -p $(VIEWS_OUT)/$(1)
cp $(2)/final.gds $(VIEWS_OUT)/$(1)/$(1).gds
cp $(2)/final.v $(VIEWS_OUT)/$(1)/$(1).v
cp $(3).lef $(3).spef $(foreach corner,$(VIEWS_CORNERS),$(3)_$(corner).lib) $(VIEWS_OUT)/$(1)/
cp $(call level_sdc,$(1)) $(VIEWS_OUT)/$(1)/
endef
# The views are collected whatever their check finds. make signoff runs the check as a
# step of its own, and its results stay under build/views_check.
views: $(SLICE_HANDOFF) $(SPINE_HANDOFF)
	rm -rf $(VIEWS_OUT)
	$(call collect,$(SLICE),$(SLICE_OUT),$(SLICE_ABSTRACT))
	$(call collect,$(SPINE),$(SPINE_OUT),$(SPINE_ABSTRACT))
	{ echo "commit $$(git rev-parse HEAD)"; \
	  test -z "$$(git status --porcelain)" && echo "working tree clean" || echo "working tree with uncommitted changes"; \
	  echo "one SPEF a level for SS, TT and FF: the kit has one set of extraction rules"; \
	  sha256sum $(SLICE_OUT)/final.odb $(SPINE_OUT)/final.odb; } > $(VIEWS_OUT)/source.txt
	cd $(VIEWS_OUT) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	cat $(VIEWS_OUT)/source.txt $(VIEWS_OUT)/manifest.sha256

# sign-off
# Each level is signed off in full on its routed database, the slice first, since the
# spine reads its views and its record. The own checks follow on both layouts, the
# spine's shift simulation on both final netlists, whose activity the shift IR check
# reads. Every step runs, and the target fails at the end if any one did.
SIGNOFF_OUT = $(BUILD)/signoff_full
SIGNOFF_LOG = $(BUILD)/signoff_steps.txt
SIGNOFF_MODES := func capture shift
SIGNOFF_CORNERS := ss ff

signoff-slice: $(SLICE_OUT)/final.odb $(SLICE_OUT)/final.gds $(SLICE_VIEWS)
	signoff run signoff/$(SLICE).toml --record --out $(SIGNOFF_OUT)/$(SLICE)

signoff-spine: $(SPINE_OUT)/final.odb $(SPINE_OUT)/final.gds
	signoff run signoff/$(SPINE).toml --record --out $(SIGNOFF_OUT)/$(SPINE)

step = { $(MAKE) --no-print-directory $(1) && echo "pass $(1)" >> $(SIGNOFF_LOG) || echo "FAIL $(1)" >> $(SIGNOFF_LOG); }
# Flat timing runs its two corners side by side, in a lane beside the simulations, the
# drop analysis and the views; the two repeated builds come last, since they take every
# core. The flat libraries are made first, as both lanes read them.
flat-libs: $(call flat_libs,$(SS_LIBS) $(FF_LIBS))

signoff-scripts:
	$(call step,check-floorplan)
	$(call step,check-targets)
	$(MAKE) --no-print-directory flat-libs
	( $(foreach mode,$(SIGNOFF_MODES),{ $(call step,flat-timing MODE=$(mode) CORNER=ss) & \
	    $(call step,flat-timing MODE=$(mode) CORNER=ff) & wait; };) ) & \
	( $(call step,scan-shift-check); \
	  $(call step,spine-scan-shift-check SPINE_SCAN_NETLIST=$(SPINE_OUT)/final.v SPINE_SCAN_SLICE_NETLIST=$(SLICE_OUT)/final.v); \
	  $(call step,scan-capture-check); \
	  $(call step,scan-capture-selftest); \
	  $(call step,spine-scan-capture-check); \
	  $(call step,spine-scan-capture-selftest); \
	  $(call step,shift-ir); \
	  $(call step,ir-maps); \
	  $(call step,views-check); \
	  $(call step,views-compare); \
	  $(call step,views-compare-selftest); \
	  $(call step,shift-timing); \
	  $(call step,revision-check); \
	  $(call step,revision-check-selftest); \
	  $(call step,revision-change); \
	  $(call step,revision-change-selftest) ) & \
	wait
	$(call step,repeat-check)
	$(call step,repeat-check-selftest)

signoff:
	rm -f $(SIGNOFF_LOG)
	$(call step,views)
	$(call step,signoff-slice)
	$(call step,signoff-spine)
	$(MAKE) --no-print-directory signoff-scripts
	cat $(SIGNOFF_LOG)
	! grep -q '^FAIL' $(SIGNOFF_LOG)
