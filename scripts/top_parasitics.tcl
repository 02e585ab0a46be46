foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_def $::env(ESTIMATE_DEF)

# The platform's wire resistance and capacitance per layer, as placement used them.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
