# layout of the spine, included by the Makefile after its slice and spine variables

SPINE_FLOW := flow/$(SPINE)

# slice views, from the slice's abstract
SLICE_LEF ?= $(SLICE_ABSTRACT).lef
SLICE_LIB ?= $(SLICE_ABSTRACT)_ss.lib
SLICE_PLACED_DEF ?= $(SLICE_OUT)/4_place.def

# stages
SPINE_ENV = BLOCK_DIR=$(SPINE_FLOW) FLOW_SDC=$(SPINE_SDC) BLOCK_LEFS=$(SLICE_LEF) BLOCK_LIBS=$(SLICE_LIB)
SPINE_COMMON := $(COMMON_FLOW) $(SPINE_FLOW)/setup.tcl $(SLICE_LEF) $(SLICE_LIB) $(SPINE_SDC)

SPINE_FLOORPLAN := $(addprefix $(SPINE_FLOW)/,floorplan.tcl outline.tcl pins.tcl pdn.tcl)
$(SPINE_OUT)/2_floorplan.odb: $(call stamp,$(SPINE_OUT)/synth/netlist.v $(SLICE_PLACED_DEF) $(SPINE_FLOORPLAN) $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/floorplan.tcl,$(SPINE_OUT)/2_floorplan.log,\
	  $(SPINE_ENV) NETLIST=$(SPINE_OUT)/synth/netlist.v SLICE_DEF=$(SLICE_PLACED_DEF) STAGE_OUT=$(SPINE_OUT)/2_floorplan)

# The turn registers are laid as scan flops, so the swap comes before placement.
$(SPINE_OUT)/3_scan.odb: $(call stamp,$(SPINE_OUT)/2_floorplan.odb flow/common/scan_swap.tcl $(SPINE_COMMON))
	$(call run_layout,flow/common/scan_swap.tcl,$(SPINE_OUT)/3_scan.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/2_floorplan.odb STAGE_OUT=$(SPINE_OUT)/3_scan)

SPINE_PLACE := $(addprefix $(SPINE_FLOW)/,place.tcl turns.tcl) flow/common/reports.tcl
$(SPINE_OUT)/4_place.odb: $(call stamp,$(SPINE_OUT)/3_scan.odb $(SPINE_PLACE) $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/place.tcl,$(SPINE_OUT)/4_place.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/3_scan.odb STAGE_OUT=$(SPINE_OUT)/4_place)

$(SPINE_OUT)/4_stitch.odb: $(call stamp,$(SPINE_OUT)/4_place.odb flow/common/scan_stitch.tcl $(SPINE_COMMON))
	$(call run_layout,flow/common/scan_stitch.tcl,$(SPINE_OUT)/4_stitch.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_place.odb STAGE_OUT=$(SPINE_OUT)/4_stitch)

$(SPINE_OUT)/4_repair.odb: $(call stamp,$(SPINE_OUT)/4_stitch.odb $(SPINE_FLOW)/repair.tcl flow/common/reports.tcl $(SPINE_COMMON))
	$(call run_layout,$(SPINE_FLOW)/repair.tcl,$(SPINE_OUT)/4_repair.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_stitch.odb STAGE_OUT=$(SPINE_OUT)/4_repair)

$(SPINE_OUT)/5_groute.odb: $(call stamp,$(SPINE_OUT)/4_repair.odb flow/common/groute.tcl flow/common/reports.tcl $(SPINE_COMMON))
	$(call run_layout,flow/common/groute.tcl,$(SPINE_OUT)/5_groute.log,\
	  $(SPINE_ENV) STAGE_IN=$(SPINE_OUT)/4_repair.odb STAGE_OUT=$(SPINE_OUT)/5_groute)

# path groups of the top in the functional mode, on the placed and the routed estimate
SPINE_FUNC_SDC ?= constraints/$(SPINE)_func.sdc
$(SPINE_OUT)/4_place.paths.txt: $(call stamp,$(SPINE_OUT)/4_place.odb $(SPINE_FUNC_SDC) $(SPINE_FLOW)/paths.tcl)
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/4_place.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/4_place.odb STAGE_OUT=$(SPINE_OUT)/4_place)

$(SPINE_OUT)/5_groute.paths.txt: $(call stamp,$(SPINE_OUT)/5_groute.odb $(SPINE_FUNC_SDC) $(SPINE_FLOW)/paths.tcl $(SPINE_FLOW)/congestion.tcl)
	$(call run_layout,$(SPINE_FLOW)/paths.tcl,$(SPINE_OUT)/5_groute.paths.log,\
	  $(SPINE_ENV) FLOW_SDC=$(SPINE_FUNC_SDC) STAGE_IN=$(SPINE_OUT)/5_groute.odb STAGE_OUT=$(SPINE_OUT)/5_groute \
	  TIMING_GUIDES=$(SPINE_OUT)/5_groute.guide CONGESTION_REPORT=$(SPINE_OUT)/5_groute.congestion.rpt)

.PHONY: spine-floorplan spine-scan spine-place spine-stitch spine-groute spine-paths spine-images
spine-floorplan: $(SPINE_OUT)/2_floorplan.odb
spine-scan: $(SPINE_OUT)/3_scan.odb
spine-place: $(SPINE_OUT)/4_place.odb
spine-stitch: $(SPINE_OUT)/4_stitch.odb
spine-groute: $(SPINE_OUT)/5_groute.odb
spine-paths: $(SPINE_OUT)/4_place.paths.txt $(SPINE_OUT)/5_groute.paths.txt

# pictures
runs/spine_floorplan.png: $(call stamp,$(SPINE_OUT)/4_place.odb $(SPINE_FLOW)/image.tcl $(SPINE_FLOW)/spine.mk)
	BLOCK_LEFS=$(SLICE_LEF) IMAGE_DEF=$(SPINE_OUT)/4_place.def IMAGE_PNG=$@ IMAGE_WIDTH=$(SPINE_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(SPINE_FLOW)/image.tcl > $(FLOW_BUILD)/spine_floorplan.png.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/spine_floorplan.png.log; exit 1)
	convert $@ -colors 32 $@
SPINE_IMAGE_WIDTH ?= 1000
runs/spine_congestion.png: $(call stamp,$(SPINE_OUT)/5_groute.odb flow/common/congestion_map.py)
	python3 flow/common/congestion_map.py $(SPINE_OUT)/5_groute.congestion.rpt $(SPINE_OUT)/5_groute.def $@
spine-images: runs/spine_floorplan.png runs/spine_congestion.png
