# include after the flow's variables (SLICE, SPINE, SLICE_OUT, SPINE_OUT, SLICE_ABSTRACT, BUILD) and tools.mk

PYTHON ?= python3

# static drop in shift mode over both levels, from the spine's shift simulation
SHIFT_IR_SLICE_DB ?= $(SLICE_OUT)/final.odb
SHIFT_IR_SPINE_DB ?= $(SPINE_OUT)/final.odb
SHIFT_IR_SLICE_LEF ?= $(SLICE_ABSTRACT).lef
SHIFT_IR_SLICE_LIB ?= $(SLICE_ABSTRACT)_tt.lib
SHIFT_IR_VCD ?= $(BUILD)/sim/spine_scan/stitched/shift.vcd
SHIFT_IR_SIM_LOG ?= $(dir $(SHIFT_IR_VCD))shift.log
SHIFT_IR_SCOPE ?= spine_shift_tb/dut
SHIFT_IR_SLICES ?= $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))
SHIFT_IR_CORNER_LIBS ?= $(TT_LIBS)
SHIFT_IR_SUPPLY ?= 0.7
SHIFT_IR_LIMIT_PCT ?= 3
SHIFT_IR_PENDING ?= signoff/pending
SHIFT_IR_OUT ?= $(BUILD)/ir/shift
SHIFT_IR_SLICE_SOURCES ?= signoff/$(SLICE).toml
SHIFT_IR_SPINE_SOURCES ?= signoff/$(SPINE).toml

# shift_ir_session STEP LEVEL DATABASE OUT VCD SIM_LOG PENDING ENVIRONMENT
shift_ir_session = $(call run_layout,scripts/shift_ir.tcl,$(4)/$(1).log,\
  IR_STEP=$(1) IR_OUT=$(4) IR_VCD=$(5) IR_SIM_LOG=$(6) IR_PENDING=$(7) \
  IR_SUPPLY=$(SHIFT_IR_SUPPLY) IR_LIMIT_PCT=$(SHIFT_IR_LIMIT_PCT) IR_SCOPE=$(SHIFT_IR_SCOPE) IR_SLICES="$(SHIFT_IR_SLICES)" \
  IR_SIGNOFF=$(if $(filter $(SLICE),$(2)),$(SHIFT_IR_SLICE_SOURCES),$(SHIFT_IR_SPINE_SOURCES)) BLOCK_DIR=flow/$(2) FLOW_SDC=constraints/$(2)_shift.sdc STAGE_IN=$(3) \
  TREE_BUILT=1 CORNER_LIBS="$(SHIFT_IR_CORNER_LIBS)" $(8))

# The spine's setup reads the slice's view of a single corner from SLICE_SS_LIB.
SHIFT_IR_SPINE_ENV = BLOCK_LEFS=$(SHIFT_IR_SLICE_LEF) BLOCK_LIBS= SLICE_SS_LIB=$(SHIFT_IR_SLICE_LIB)

# shift_ir_check OUT VCD SIM_LOG PENDING
define shift_ir_check
rm -rf $(1) && mkdir -p $(1)
$(call shift_ir_session,slice,$(SLICE),$(SHIFT_IR_SLICE_DB),$(1),$(2),$(3),$(4),)
$(call shift_ir_session,top,$(SPINE),$(SHIFT_IR_SPINE_DB),$(1),$(2),$(3),$(4),$(SHIFT_IR_SPINE_ENV))
cat $(1)/report.txt
endef

SHIFT_IR_SIM = $(SHIFT_IR_VCD) $(SHIFT_IR_SIM_LOG) scripts/shift_ir.tcl

.PHONY: shift-ir shift-ir-selftest shift-ir-images ir-maps

shift-ir: $(SHIFT_IR_OUT)/report.txt
	tail -n 1 $< | grep -qE '^(PASS|OPEN) shift IR: '

$(SHIFT_IR_OUT)/slices.txt: $(SHIFT_IR_SLICE_DB) $(SHIFT_IR_SIM)
	rm -rf $(SHIFT_IR_OUT) && mkdir -p $(SHIFT_IR_OUT)
	$(call shift_ir_session,slice,$(SLICE),$(SHIFT_IR_SLICE_DB),$(SHIFT_IR_OUT),$(SHIFT_IR_VCD),$(SHIFT_IR_SIM_LOG),,)

$(SHIFT_IR_OUT)/report.txt: $(SHIFT_IR_OUT)/slices.txt $(SHIFT_IR_SPINE_DB) $(SHIFT_IR_SLICE_LEF) $(SHIFT_IR_SLICE_LIB) \
  $(SHIFT_IR_PENDING) $(SHIFT_IR_SIM)
	$(call shift_ir_session,top,$(SPINE),$(SHIFT_IR_SPINE_DB),$(SHIFT_IR_OUT),$(SHIFT_IR_VCD),$(SHIFT_IR_SIM_LOG),$(SHIFT_IR_PENDING),$(SHIFT_IR_SPINE_ENV))
	cat $@

# The check must fail on the same simulation with its time scale a thousand times
# shorter, which is a shift clock of 100 GHz, and without the pending list. It must
# also stop on a feed point that lies on no wire of its net.
SHIFT_IR_FAST = $(BUILD)/ir/fast
shift-ir-selftest: $(SHIFT_IR_SLICE_DB) $(SHIFT_IR_SPINE_DB) $(SHIFT_IR_SLICE_LEF) $(SHIFT_IR_SLICE_LIB) $(SHIFT_IR_SIM)
	rm -rf $(SHIFT_IR_FAST) && mkdir -p $(SHIFT_IR_FAST)
	$(PYTHON) tests/cases/ir/compress_time.py $(SHIFT_IR_VCD) $(SHIFT_IR_SIM_LOG) $(SHIFT_IR_FAST)/shift.vcd $(SHIFT_IR_FAST)/shift.log
	$(call shift_ir_check,$(SHIFT_IR_FAST)/check,$(SHIFT_IR_FAST)/shift.vcd,$(SHIFT_IR_FAST)/shift.log,)
	! tail -n 1 $(SHIFT_IR_FAST)/check/report.txt | grep -qE '^(PASS|OPEN) '
	tail -n 1 $(SHIFT_IR_FAST)/check/report.txt | grep -q '^FAIL shift IR: '
	rm -rf $(SHIFT_IR_FAST)/off_strap && mkdir -p $(SHIFT_IR_FAST)/off_strap
	cp $(SHIFT_IR_FAST)/check/slices.txt $(SHIFT_IR_FAST)/off_strap/
	! env THREADS=$(THREADS) IR_STEP=top IR_OUT=$(SHIFT_IR_FAST)/off_strap IR_VCD=$(SHIFT_IR_VCD) IR_SIM_LOG=$(SHIFT_IR_SIM_LOG) \
	  IR_PENDING= IR_SUPPLY=$(SHIFT_IR_SUPPLY) IR_LIMIT_PCT=$(SHIFT_IR_LIMIT_PCT) IR_SCOPE=$(SHIFT_IR_SCOPE) \
	  IR_SLICES="$(SHIFT_IR_SLICES)" IR_SIGNOFF=tests/cases/ir/off_strap.toml BLOCK_DIR=flow/$(SPINE) \
	  FLOW_SDC=constraints/$(SPINE)_shift.sdc STAGE_IN=$(SHIFT_IR_SPINE_DB) TREE_BUILT=1 \
	  CORNER_LIBS="$(SHIFT_IR_CORNER_LIBS)" $(SHIFT_IR_SPINE_ENV) \
	  $(PNR_EXE) -exit scripts/shift_ir.tcl > $(SHIFT_IR_FAST)/off_strap/top.log 2>&1
	grep -q 'lies on no wire of VDD' $(SHIFT_IR_FAST)/off_strap/top.log

# maps
# Workload maps are drawn from the voltage files of the whole sign-off run, shift maps
# from those of the shift check, for the slice instance of the worst own drop on VDD
# and for the top.
IR_MAP_SIGNOFF ?= $(BUILD)/signoff_full
IR_MAP_SLICE_DEF ?= $(patsubst %.odb,%.def,$(SHIFT_IR_SLICE_DB))
IR_MAP_SPINE_DEF ?= $(patsubst %.odb,%.def,$(SHIFT_IR_SPINE_DB))
IR_MAP_BLOCKS = --blocks 'u_slice_[0-7]' $$(awk '/^ *SIZE/ {print $$2, $$4; exit}' $(SHIFT_IR_SLICE_LEF))
signoff_def = $$($(PYTHON) -c 'import json, sys; print(next(path for path in json.load(open(sys.argv[1]))["inputs"] if path.endswith(".def")))' $(1))

# ir_map_workload LEVEL PNG EXTRA
define ir_map_workload
$(PYTHON) scripts/ir_map.py --supply $(SHIFT_IR_SUPPLY) \
  --vdd $(IR_MAP_SIGNOFF)/$(1)/ir/VDD.voltage.csv --vss $(IR_MAP_SIGNOFF)/$(1)/ir/VSS.voltage.csv \
  --def $(call signoff_def,$(IR_MAP_SIGNOFF)/$(1)/report.json) --signoff-report $(IR_MAP_SIGNOFF)/$(1)/report.json \
  --title "$(1), static drop at workload power" \
  --run "signoff run signoff/$(1).toml on $(call signoff_def,$(IR_MAP_SIGNOFF)/$(1)/report.json)" \
  $(3) -o $(2)
endef

runs/workload_ir_slice.png: $(IR_MAP_SIGNOFF)/$(SLICE)/report.json scripts/ir_map.py
	$(call ir_map_workload,$(SLICE),$@,)

runs/workload_ir_spine.png: $(IR_MAP_SIGNOFF)/$(SPINE)/report.json scripts/ir_map.py
	$(call ir_map_workload,$(SPINE),$@,$(IR_MAP_BLOCKS))

runs/shift_ir_slice.png: $(SHIFT_IR_OUT)/report.txt scripts/ir_map.py
	instance=$$(sort -g -k7 $(SHIFT_IR_OUT)/slices.txt | tail -n 1 | cut -d' ' -f1); \
	$(PYTHON) scripts/ir_map.py --supply $(SHIFT_IR_SUPPLY) \
	  --vdd $(SHIFT_IR_OUT)/$$instance.VDD.csv --vss $(SHIFT_IR_OUT)/$$instance.VSS.csv --def $(IR_MAP_SLICE_DEF) \
	  --shift-report $< --instance $$instance --title "$(SLICE) as $$instance, static drop in shift, own share" \
	  --run "make shift-ir on $(SHIFT_IR_SLICE_DB) and $(SHIFT_IR_SPINE_DB)" -o $@

runs/shift_ir_spine.png: $(SHIFT_IR_OUT)/report.txt scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py --supply $(SHIFT_IR_SUPPLY) \
	  --vdd $(SHIFT_IR_OUT)/top.VDD.csv --vss $(SHIFT_IR_OUT)/top.VSS.csv --def $(IR_MAP_SPINE_DEF) $(IR_MAP_BLOCKS) \
	  --shift-report $< --title "$(SPINE), static drop in shift, top's share" \
	  --run "make shift-ir on $(SHIFT_IR_SLICE_DB) and $(SHIFT_IR_SPINE_DB)" -o $@

shift-ir-images: runs/shift_ir_slice.png runs/shift_ir_spine.png

ir-maps: shift-ir-images runs/workload_ir_slice.png runs/workload_ir_spine.png

