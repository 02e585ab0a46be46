# tool commands and the kit's files, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

THREADS ?= 8

# kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAG_RVT := R
VT_TAG_LVT := L
VT_TAG_SLVT := SL
vt_tag = $(VT_TAG_$(1))
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
CELL_VTS ?= RVT LVT SLVT
SS_LIBS := $(foreach vt,$(CELL_VTS),$(call corner_libs,$(vt),SS))
FF_LIBS := $(foreach vt,$(CELL_VTS),$(call corner_libs,$(vt),FF))
TT_LIBS := $(foreach vt,$(CELL_VTS),$(call corner_libs,$(vt),TT))
CELL_LEFS := $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export PLATFORM_DIR TECH_LEF
export SS_LIBS FF_LIBS TT_LIBS CELL_LEFS

# synthesis
# Flops are held to the cells that have a scan twin (DFFHQN to SDFH, DFFLQN to
# SDFL), so the swap after the floorplan keeps every flop's polarity.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.4
SYNTH_CACHE ?= $(BUILD)/cache/liberty

# The stitched chains drive scan_out, which the RTL ties low, so these outputs are left
# out of the equivalence reference and out of the copy of the netlist under proof.
EQUIV_REMOVED_PORTS ?= scan_out

# run_synth TOP FILELIST SDC OUT BLACKBOXES
define run_synth
mkdir -p $(4) $(SYNTH_CACHE)
SYNTH_TOP=$(1) SYNTH_FILELIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOX="$(5)" \
SYNTH_LIBS="$(SS_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
SYNTH_THREADS=$(THREADS) SYNTH_CACHE=$(SYNTH_CACHE) \
$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; exit 1)
$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --blackbox ,$(5)) \
  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(4)/reference.findings -o $(4)/reference.v \
  $$(sed -e 's/[#].*//' -e '/^[[:space:]]*$$/d' $(2)) > $(4)/reference.log 2>&1 || (tail -30 $(4)/reference.log; exit 1)
endef

# layout: run_layout SCRIPT LOG ENVIRONMENT
PNR_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
export PNR_HOOKS
define run_layout
mkdir -p $(dir $(2))
env THREADS=$(THREADS) $(3) $(PNR_EXE) -exit $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

# equivalence: run_equiv TOP SYNTH_DIR NETLIST FOLDER CLOCKS
# eqcheck refuses paths through links and inputs in its own folder, so the job runs
# in the real folder with its inputs one level below. scan_en is held at 0, since
# the scan flops are compared in functional mode. Only exit 0 passes, and a proven
# difference is written to difference.txt.
EQUIV_WALL_S ?= 900
define run_equiv
rm -rf $(4) && mkdir -p $(4)/in
cp $(2)/reference.v $(4)/in/reference.v
sed $(foreach port,$(EQUIV_REMOVED_PORTS),-e '/^ *$(port),$$/d' -e 's/^ output \(.*\)\b$(port);$$/ wire \1$(port);/') \
  $(3) > $(4)/in/netlist.v
for port in $(EQUIV_REMOVED_PORTS); do ! grep -qE "^ *output .*\b$$port;" $(4)/in/netlist.v || exit 1; done
cp -r $(2)/stages $(4)/in/stages
touch $(4)/in/reference.v.boxes
if [ -f $(2)/reference.v.boxes ]; then cp $(2)/reference.v.boxes $(4)/in/; fi
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(shell echo $(SS_LIBS) | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(shell echo $(5) | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(4)/job.yaml
cd "$$(realpath $(4))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
  status=$$?; tail -5 run.log; \
  if [ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' report.json; then \
    grep -o '"why": *"[^"]*"' report.json > difference.txt; fi; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
echo "equivalent" > $(4)/verdict.txt
endef

# simulation with the kit's cell models: run_sim FILELISTS FILES TOP LOG
SIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS := $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
define run_sim
mkdir -p $(dir $(4)) && $(SIM_EXE) sim -nospecify $(addprefix -v ,$(SIM_CELLS)) $(addprefix -f ,$(1)) $(2) --top $(3) > $(4) 2>&1 || (tail -20 $(4); exit 1)
endef

# simulation of a netlist with cell models of its own, whose exit status is logged
# rather than returned: run_sim_logged CELLS FILES TOP LOG PLUSARGS
define run_sim_logged
$(SIM_EXE) sim -nospecify --threads 4 -v $(1) $(2) --top $(3) $(5) > $(4) 2>&1; echo "exit $$?" >> $(4)
endef
