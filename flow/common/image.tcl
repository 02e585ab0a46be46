read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible true
if {![info exists ::env(IMAGE_WIRES)]} {
  gui::set_display_controls "Nets/*" visible false
}
if {[info exists ::env(IMAGE_LAYERS)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
} else {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
