read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Display controls take effect here only as options of save_image, since the
# picture is drawn without a window.
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref "Tracks/Non Pref" Instances/Physical/Endcap Instances/Physical/Welltap Misc/Instances/Pins Layers/M6} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
