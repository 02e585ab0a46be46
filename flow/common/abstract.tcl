set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# The parasitics are those that sign-off extracts (scripts/view_parasitics.tcl), not the
# layout tool's own, so that a level above reads the same delays through the view as
# flat timing reads through the netlist.
read_spef $::env(ABSTRACT_PARASITICS)

# one corner a session, or every view takes the slow clock to output
set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(ABSTRACT_OUT)_$corner.lib

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
