foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The timing views are written on the parasitics that sign-off extracts. The layout
# tool's own extraction gave the slice about 10% more wire capacitance, which moved the
# hold checks at its tile pins by -2.8 to +5.2 ps against flat timing.

# cut resistances in ohms, as sign-off's extraction sets them
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {name ohms} $cuts {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
