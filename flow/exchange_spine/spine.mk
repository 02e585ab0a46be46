# layout of the spine, included by the Makefile after its slice and spine variables

SPINE_FLOW := flow/$(SPINE)

# slice views, from the slice's abstract
SLICE_LEF ?= $(SLICE_ABSTRACT).lef
SLICE_LIB ?= $(SLICE_ABSTRACT)_ss.lib
SLICE_FF_LIB ?= $(SLICE_ABSTRACT)_ff.lib
SLICE_PLACED_DEF ?= $(SLICE_OUT)/4_place.def

# stages
# The spine's setup reads the slice's timing views itself, one for each corner.
SPINE_ENV = BLOCK_DIR=$(SPINE_FLOW) FLOW_SDC=$(SPINE_SDC) BLOCK_LEFS=$(SLICE_LEF) BLOCK_LIBS= \
  SLICE_SS_LIB=$(SLICE_LIB) SLICE_FF_LIB=$(SLICE_FF_LIB)
SPINE_COMMON := $(COMMON_FLOW) $(SPINE_FLOW)/setup.tcl $(SLICE_LEF) $(SLICE_LIB) $(SPINE_SDC)

SPINE_FLOORPLAN := $(addprefix $(SPINE_FLOW)/,floorplan.tcl outline.tcl pins.tcl pdn.tcl) flow/common/tracks.tcl
$(SPINE_OUT)/2_floorplan.odb: $(call stamp,$(SPINE_OUT)/synth/netlist.v $(SLICE_PLACED_DEF) $(SPINE_FLOORPLAN) $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/floorplan.tcl,$(SPINE_OUT)/2_floorplan.log,\
	  $(SPINE_ENV) NETLIST=$(SPINE_OUT)/synth/netlist.v SLICE_DEF=$(SLICE_PLACED_DEF) STAGE_OUT=$(SPINE_OUT)/2_floorplan)

# drop estimate of the grid at workload power, before placement
# The router's own solver read the first grid's drop at 5.9% where sign-off read 21%, so
# the estimate runs in OpenROAD's solver, which sign-off uses, on the floorplan's DEF.
DROP_EXE ?= openroad -no_init -no_splash
$(SPINE_OUT)/2_floorplan.drop.txt: $(call stamp,$(SPINE_OUT)/2_floorplan.def $(SPINE_FLOW)/drop.tcl $(SPINE_COMMON))
	env THREADS=$(THREADS) $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/2_floorplan.def STAGE_OUT=$(SPINE_OUT)/2_floorplan.drop \
	  BUMPS=$(SPINE_OUT)/2_floorplan.bumps.toml $(DROP_EXE) -exit $(SPINE_FLOW)/drop.tcl > $(SPINE_OUT)/2_floorplan.drop.log 2>&1 \
	  || (tail -20 $(SPINE_OUT)/2_floorplan.drop.log; exit 1)
	cat $@

$(SPINE_OUT)/2_floorplan.def: $(SPINE_OUT)/2_floorplan.odb ;

# The turn registers are laid as scan flops, so the swap comes before placement.
$(SPINE_OUT)/3_scan.odb: $(call stamp,$(SPINE_OUT)/2_floorplan.odb flow/common/scan_swap.tcl $(SPINE_COMMON))
	$(call run_layout,flow/common/scan_swap.tcl,$(SPINE_OUT)/3_scan.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/2_floorplan.odb STAGE_OUT=$(SPINE_OUT)/3_scan)

SPINE_PLACE := $(addprefix $(SPINE_FLOW)/,place.tcl turns.tcl) flow/common/spares.tcl flow/common/reports.tcl
$(SPINE_OUT)/4_place.odb: $(call stamp,$(SPINE_OUT)/3_scan.odb $(SPINE_PLACE) $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/place.tcl,$(SPINE_OUT)/4_place.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/3_scan.odb STAGE_OUT=$(SPINE_OUT)/4_place)

$(SPINE_OUT)/4_stitch.odb: $(call stamp,$(SPINE_OUT)/4_place.odb flow/common/scan_stitch.tcl $(SPINE_COMMON))
	$(call run_layout,flow/common/scan_stitch.tcl,$(SPINE_OUT)/4_stitch.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_place.odb STAGE_OUT=$(SPINE_OUT)/4_stitch)

# The internal scan enable gets its own buffer tree before the repairs, which keep it.
$(SPINE_OUT)/4_scan_enable.odb: $(call stamp,$(SPINE_OUT)/4_stitch.odb $(SPINE_FLOW)/scan_enable.tcl flow/common/reports.tcl $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/scan_enable.tcl,$(SPINE_OUT)/4_scan_enable.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_stitch.odb STAGE_OUT=$(SPINE_OUT)/4_scan_enable)

# The tree's check must fail where the constraints hold the enable constant.
.PHONY: spine-scan-enable-tree-selftest
spine-scan-enable-tree-selftest: $(SPINE_OUT)/4_stitch.odb
	mkdir -p $(CHECK_OUT)
	! env THREADS=$(THREADS) $(SPINE_ENV) FLOW_SDC=tests/cases/flow/scan_enable_held.sdc STAGE_IN=$(SPINE_OUT)/4_stitch.odb \
	  STAGE_OUT=$(CHECK_OUT)/scan_enable_held $(PNR_EXE) -exit $(SPINE_FLOW)/scan_enable.tcl > $(CHECK_OUT)/scan_enable_held.log 2>&1
	grep -q 'fault: no arrival at the root' $(CHECK_OUT)/scan_enable_held.scan_enable.txt

$(SPINE_OUT)/4_repair.odb: $(call stamp,$(SPINE_OUT)/4_scan_enable.odb $(SPINE_FLOW)/repair.tcl flow/common/reports.tcl $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/repair.tcl,$(SPINE_OUT)/4_repair.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_scan_enable.odb STAGE_OUT=$(SPINE_OUT)/4_repair)

$(SPINE_OUT)/5_groute.odb: $(call stamp,$(SPINE_OUT)/4_repair.odb flow/common/groute.tcl flow/common/reports.tcl $(SPINE_COMMON))
	$(call run_layout,flow/common/groute.tcl,$(SPINE_OUT)/5_groute.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_repair.odb STAGE_OUT=$(SPINE_OUT)/5_groute)

# path groups of the top in the functional mode, on the placed and the routed estimate
SPINE_FUNC_SDC ?= constraints/$(SPINE)_func_repair.sdc
$(SPINE_OUT)/4_place.paths.txt: $(call stamp,$(SPINE_OUT)/4_place.odb $(SPINE_FUNC_SDC) $(SPINE_FLOW)/paths.tcl)
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/4_place.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/4_place.odb STAGE_OUT=$(SPINE_OUT)/4_place)

$(SPINE_OUT)/5_groute.paths.txt: $(call stamp,$(SPINE_OUT)/5_groute.odb $(SPINE_FUNC_SDC) $(SPINE_FLOW)/paths.tcl $(SPINE_FLOW)/congestion.tcl)
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/5_groute.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/5_groute.odb STAGE_OUT=$(SPINE_OUT)/5_groute \
	  TIMING_GUIDES=$(SPINE_OUT)/5_groute.guide CONGESTION_REPORT=$(SPINE_OUT)/5_groute.congestion.rpt)

# clock tree, hold, routing and the final layout, at SS and FF
# The tree is built in the flow's constraints, and setup and hold are then repaired in
# the shift and then the functional constraints, since a repair in one mode takes away
# buffers that only the other needs and the functional paths are the tighter ones. A
# last pass mends hold in shift alone. Behind the global route setup and hold are
# repaired in the functional mode and hold in shift. Detailed routing repairs in shift
# and then in the functional mode, whose setup on the long scan_out wires of the east
# column a later shift pass undid when it buffered them for slew.
SPINE_CORNERS := CORNERS="ss ff"
SPINE_TREE := TREE_BUILT=1 $(SPINE_CORNERS)
SPINE_STAGE_FLOW := $(SPINE_COMMON) $(SLICE_FF_LIB) flow/common/reports.tcl
SPINE_SHIFT_SDC ?= constraints/$(SPINE)_shift.sdc
$(SPINE_OUT)/6_cts.odb: $(call stamp,$(SPINE_OUT)/5_groute.odb $(SPINE_FLOW)/cts.tcl $(SPINE_STAGE_FLOW))
	$(call run_layout,$(SPINE_FLOW)/cts.tcl,$(SPINE_OUT)/6_cts.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/5_groute.odb STAGE_OUT=$(SPINE_OUT)/6_cts $(SPINE_CORNERS))
$(SPINE_OUT)/6_shift.odb: $(call stamp,$(SPINE_OUT)/6_cts.odb $(SPINE_FLOW)/mode_repair.tcl $(SPINE_SHIFT_SDC) $(SPINE_STAGE_FLOW))
	$(call run_layout,$(SPINE_FLOW)/mode_repair.tcl,$(SPINE_OUT)/6_shift.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_SHIFT_SDC) STAGE_IN=$(SPINE_OUT)/6_cts.odb STAGE_OUT=$(SPINE_OUT)/6_shift $(SPINE_TREE))
$(SPINE_OUT)/6_func.odb: $(call stamp,$(SPINE_OUT)/6_shift.odb $(SPINE_FLOW)/mode_repair.tcl $(SPINE_FUNC_SDC) $(SPINE_STAGE_FLOW))
	$(call run_layout,$(SPINE_FLOW)/mode_repair.tcl,$(SPINE_OUT)/6_func.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/6_shift.odb STAGE_OUT=$(SPINE_OUT)/6_func $(SPINE_TREE))
$(SPINE_OUT)/6_hold.odb: $(call stamp,$(SPINE_OUT)/6_func.odb flow/common/hold.tcl $(SPINE_SHIFT_SDC) $(SPINE_STAGE_FLOW))
	$(call run_layout,flow/common/hold.tcl,$(SPINE_OUT)/6_hold.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_SHIFT_SDC) STAGE_IN=$(SPINE_OUT)/6_func.odb STAGE_OUT=$(SPINE_OUT)/6_hold $(SPINE_TREE))
$(SPINE_OUT)/7_groute.odb: $(call stamp,$(SPINE_OUT)/6_hold.odb $(SPINE_FLOW)/groute.tcl $(SPINE_FUNC_SDC) $(SPINE_SHIFT_SDC) $(SPINE_STAGE_FLOW))
	$(call run_layout,$(SPINE_FLOW)/groute.tcl,$(SPINE_OUT)/7_groute.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) HOLD_SDC=$(SPINE_SHIFT_SDC) STAGE_IN=$(SPINE_OUT)/6_hold.odb \
	  STAGE_OUT=$(SPINE_OUT)/7_groute $(SPINE_TREE))
$(SPINE_OUT)/8_route.odb: $(call stamp,$(SPINE_OUT)/7_groute.odb flow/common/droute.tcl $(SPINE_FUNC_SDC) $(SPINE_SHIFT_SDC) $(SPINE_STAGE_FLOW) $(SPINE_FLOW)/spine.mk)
	$(call run_layout,flow/common/droute.tcl,$(SPINE_OUT)/8_route.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_SHIFT_SDC) MODE_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/7_groute.odb STAGE_OUT=$(SPINE_OUT)/8_route \
	  STAGE_GUIDES=$(SPINE_OUT)/7_groute.guide $(SPINE_TREE))
$(SPINE_OUT)/final.odb: $(call stamp,$(SPINE_OUT)/8_route.odb flow/common/final.tcl flow/common/revision.tcl $(SPINE_STAGE_FLOW))
	$(call run_layout,flow/common/final.tcl,$(SPINE_OUT)/final.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/8_route.odb STAGE_OUT=$(SPINE_OUT)/final $(SPINE_TREE))

# GDS: the final DEF with the kit's cell layouts and the routed slice's own GDS, cells and
# slices kept as instances
SLICE_GDS ?= $(SLICE_OUT)/final.gds
$(SPINE_OUT)/final.gds: $(call stamp,$(SPINE_OUT)/final.odb $(SLICE_GDS) $(SLICE_LEF) flow/common/def2gds.py)
	klayout -zz -rd layout_def=$(SPINE_OUT)/final.def -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE_LEF))" -rd cells="$(CELL_GDS) $(abspath $(SLICE_GDS))" -r flow/common/def2gds.py \
	  > $(SPINE_OUT)/final.gds.log 2>&1 || (tail -20 $(SPINE_OUT)/final.gds.log; exit 1)

# path groups and xclk latency behind the tree
SPINE_PATHS := $(SPINE_FUNC_SDC) $(SPINE_FLOW)/paths.tcl $(SPINE_FLOW)/latency.tcl
$(SPINE_OUT)/6_hold.paths.txt: $(call stamp,$(SPINE_OUT)/6_hold.odb $(SPINE_PATHS))
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/6_hold.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/6_hold.odb STAGE_OUT=$(SPINE_OUT)/6_hold $(SPINE_TREE))
$(SPINE_OUT)/7_groute.paths.txt: $(call stamp,$(SPINE_OUT)/7_groute.odb $(SPINE_PATHS) $(SPINE_FLOW)/congestion.tcl)
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/7_groute.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/7_groute.odb STAGE_OUT=$(SPINE_OUT)/7_groute $(SPINE_TREE) \
	  TIMING_GUIDES=$(SPINE_OUT)/7_groute.guide CONGESTION_REPORT=$(SPINE_OUT)/7_groute.congestion.rpt)

$(SPINE_OUT)/final.paths.txt: $(call stamp,$(SPINE_OUT)/final.odb $(SPINE_PATHS))
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/final.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/final.odb STAGE_OUT=$(SPINE_OUT)/final $(SPINE_TREE) \
	  TIMING_EXTRACTED=1)

# timing of a stage in one mode at SS and FF: spine_timing STAGE MODE ESTIMATE
define spine_timing
$(SPINE_OUT)/$(1).$(2).timing.txt: $(call stamp,$(SPINE_OUT)/$(1).odb constraints/$(SPINE)_$(2).sdc flow/common/timing.tcl)
	$$(call run_layout,flow/common/timing.tcl,$(SPINE_OUT)/$(1).$(2).log,\
	  $(SPINE_ENV) FLOW_SDC=constraints/$(SPINE)_$(2).sdc STAGE_IN=$(SPINE_OUT)/$(1).odb \
	  STAGE_OUT=$(SPINE_OUT)/$(1).$(2) $(SPINE_TREE) $(3))
endef
$(foreach mode,func shift,$(eval $(call spine_timing,6_hold,$(mode),)))
$(foreach mode,func shift,$(eval $(call spine_timing,7_groute,$(mode),TIMING_ROUTED=1 TIMING_GUIDES=$(SPINE_OUT)/7_groute.guide)))
$(foreach mode,func shift,$(eval $(call spine_timing,final,$(mode),TIMING_EXTRACTED=1)))
spine_stage_timing = $(foreach mode,func shift,$(SPINE_OUT)/$(1).$(mode).timing.txt)

.PHONY: spine-floorplan spine-scan spine-place spine-stitch spine-groute spine-paths spine-images
.PHONY: spine-cts spine-groute-cts spine-route spine-final
spine-floorplan: $(SPINE_OUT)/2_floorplan.odb $(SPINE_OUT)/2_floorplan.drop.txt
spine-scan: $(SPINE_OUT)/3_scan.odb
spine-place: $(SPINE_OUT)/4_place.odb
spine-stitch: $(SPINE_OUT)/4_stitch.odb
spine-groute: $(SPINE_OUT)/5_groute.odb
spine-paths: $(SPINE_OUT)/4_place.paths.txt $(SPINE_OUT)/5_groute.paths.txt
spine-cts: $(SPINE_OUT)/6_hold.odb $(SPINE_OUT)/6_hold.paths.txt $(call spine_stage_timing,6_hold)
spine-route: $(SPINE_OUT)/8_route.odb $(SPINE_OUT)/7_groute.paths.txt $(call spine_stage_timing,7_groute)
spine-groute-cts: $(SPINE_OUT)/7_groute.odb $(SPINE_OUT)/7_groute.paths.txt $(call spine_stage_timing,7_groute)
spine-final: $(SPINE_OUT)/final.odb $(SPINE_OUT)/final.gds $(SPINE_OUT)/final.paths.txt $(call spine_stage_timing,final)

# pictures
runs/spine_floorplan.png: $(call stamp,$(SPINE_OUT)/4_place.odb $(SPINE_FLOW)/image.tcl $(SPINE_FLOW)/spine.mk)
	BLOCK_LEFS=$(SLICE_LEF) IMAGE_DEF=$(SPINE_OUT)/4_place.def IMAGE_PNG=$@ IMAGE_WIDTH=$(SPINE_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(SPINE_FLOW)/image.tcl > $(FLOW_BUILD)/spine_floorplan.png.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/spine_floorplan.png.log; exit 1)
	convert $@ -colors 32 $@
SPINE_IMAGE_WIDTH ?= 1000
runs/spine_congestion.png: $(call stamp,$(SPINE_OUT)/5_groute.odb flow/common/congestion_map.py)
	python3 flow/common/congestion_map.py $(SPINE_OUT)/5_groute.congestion.rpt $(SPINE_OUT)/5_groute.def $@
runs/spine_routed.png: $(call stamp,$(SPINE_OUT)/final.odb $(SPINE_FLOW)/image.tcl)
	BLOCK_LEFS=$(SLICE_LEF) IMAGE_DEF=$(SPINE_OUT)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(SPINE_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(SPINE_FLOW)/image.tcl > $(FLOW_BUILD)/spine_routed.png.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/spine_routed.png.log; exit 1)
	convert $@ -colors 32 $@
spine-images: runs/spine_floorplan.png runs/spine_congestion.png runs/spine_routed.png
