# revision fields: the field on the final netlists and DEFs, the metal change that
# sets one bit to its other value, and their failing cases
# include after the Makefile's slice and spine variables

REVISION_OUT = $(BUILD)/revision
REVISION_PACKAGE := rtl/exchange_pkg.sv
REVISION_ALLOWED_LAYERS ?= 21/0
REVISION_CHANGE_BIT ?= u_apb.u_revision.g_bit\[1\]
REVISION_SPINE_CHANGE_BIT ?= u_apb_fanout.u_revision.g_bit\[1\]

# revision_check LEVEL FOLDER PARAMETER NETLIST
revision_check = $(PYTHON) scripts/check_revision --level $(1) --netlist $(4) --def $(2)/final.def \
  --report $(2)/final.revision.txt --package $(REVISION_PACKAGE) --value $(3)

# layer_difference FIRST SECOND ALLOWED LOG
layer_difference = klayout -b -rd first=$(1) -rd second=$(2) -rd allowed="$(3)" -r scripts/layer_difference.py > $(4) 2>&1

# gds_of DEF GDS EXTRA_LEFS EXTRA_CELLS
gds_of = klayout -zz -rd layout_def=$(1) -rd gds=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(3)" -rd cells="$(CELL_GDS) $(4)" -r flow/common/def2gds.py > $(2).log 2>&1

.PHONY: revision-check revision-check-selftest revision-change revision-change-selftest
revision-check: $(SLICE_OUT)/final.odb $(SPINE_OUT)/final.odb
	$(call revision_check,slice,$(SLICE_OUT),SLICE_REVISION,$(SLICE_OUT)/final.v)
	$(call revision_check,spine,$(SPINE_OUT),SPINE_REVISION,$(SPINE_OUT)/final.v)

# The check must fail on a netlist whose bit 1 synthesis folded, and on a package
# that asks for another value.
revision-check-selftest: $(SLICE_OUT)/final.odb
	rm -rf $(REVISION_OUT)/cases && mkdir -p $(REVISION_OUT)/cases
	$(PYTHON) tests/cases/revision/fold_bit.py $(SLICE_OUT)/final.v 1 $(REVISION_OUT)/cases/folded.v
	! $(call revision_check,slice,$(SLICE_OUT),SLICE_REVISION,$(REVISION_OUT)/cases/folded.v) > $(REVISION_OUT)/cases/folded.txt
	grep 'bit 1' $(REVISION_OUT)/cases/folded.txt
	sed 's/SLICE_REVISION = 4.d1;/SLICE_REVISION = 4'"'"'d3;/' $(REVISION_PACKAGE) > $(REVISION_OUT)/cases/package.sv
	! $(PYTHON) scripts/check_revision --level slice --netlist $(SLICE_OUT)/final.v --def $(SLICE_OUT)/final.def \
	  --report $(SLICE_OUT)/final.revision.txt --package $(REVISION_OUT)/cases/package.sv --value SLICE_REVISION \
	  > $(REVISION_OUT)/cases/value.txt
	grep 'reads 1, the RTL gives 3' $(REVISION_OUT)/cases/value.txt

# Bit 1 of each level is set to its other value in a copy of the final DEF, and the
# two GDS may differ in the V1 layer alone.
revision-change: $(SLICE_OUT)/final.gds $(SPINE_OUT)/final.gds
	rm -rf $(REVISION_OUT)/change && mkdir -p $(REVISION_OUT)/change
	$(PYTHON) scripts/revision_change.py $(SLICE_OUT)/final.def $(SLICE_OUT)/final.revision.txt \
	  '$(REVISION_CHANGE_BIT)' $(REVISION_OUT)/change/slice.def
	$(call gds_of,$(REVISION_OUT)/change/slice.def,$(REVISION_OUT)/change/slice.gds,,)
	$(call layer_difference,$(SLICE_OUT)/final.gds,$(REVISION_OUT)/change/slice.gds,$(REVISION_ALLOWED_LAYERS),$(REVISION_OUT)/change/slice.txt)
	cat $(REVISION_OUT)/change/slice.txt
	$(PYTHON) scripts/revision_change.py $(SPINE_OUT)/final.def $(SPINE_OUT)/final.revision.txt \
	  '$(REVISION_SPINE_CHANGE_BIT)' $(REVISION_OUT)/change/spine.def
	$(call gds_of,$(REVISION_OUT)/change/spine.def,$(REVISION_OUT)/change/spine.gds,$(abspath $(SLICE_LEF)),$(abspath $(SLICE_GDS)))
	$(call layer_difference,$(SPINE_OUT)/final.gds,$(REVISION_OUT)/change/spine.gds,$(REVISION_ALLOWED_LAYERS),$(REVISION_OUT)/change/spine.txt)
	cat $(REVISION_OUT)/change/spine.txt

# The comparison must refuse the same change with one of the tie cells moved by a site.
revision-change-selftest: $(SLICE_OUT)/final.gds
	rm -rf $(REVISION_OUT)/moved && mkdir -p $(REVISION_OUT)/moved
	$(PYTHON) scripts/revision_change.py $(SLICE_OUT)/final.def $(SLICE_OUT)/final.revision.txt \
	  '$(REVISION_CHANGE_BIT)' $(REVISION_OUT)/moved/changed.def
	$(PYTHON) tests/cases/revision/move_cell.py $(REVISION_OUT)/moved/changed.def 'u_apb.u_revision.g_bit\[1\].u_high' \
	  $(REVISION_OUT)/moved/slice.def
	$(call gds_of,$(REVISION_OUT)/moved/slice.def,$(REVISION_OUT)/moved/slice.gds,,)
	! $(call layer_difference,$(SLICE_OUT)/final.gds,$(REVISION_OUT)/moved/slice.gds,$(REVISION_ALLOWED_LAYERS),$(REVISION_OUT)/moved/slice.txt)
	cat $(REVISION_OUT)/moved/slice.txt
	grep -q '^LAYERS FAIL' $(REVISION_OUT)/moved/slice.txt
