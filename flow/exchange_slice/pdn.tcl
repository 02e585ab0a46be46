add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps; offsets count from the core edge
add_pdn_stripe -grid slice -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_offset - $core_margin}]
add_pdn_stripe -grid slice -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_offset - $core_margin}]

add_pdn_connect -grid slice -layers {M1 M2}
# The via stacks from the rails up to the M5 straps keep to the M3 and M4 tracks. Off the
# grid their pads closed about four M4 tracks in every gcell along each strap, which
# overflowed global routing where the tile traffic crosses the straps.
add_pdn_connect -grid slice -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid slice -layers {M5 M6}

# The tile-edge band keeps its M6 tracks for pins and their buffers: a temporary
# M6 obstruction over the tile strip stops the M6 straps at its inner edge, and is
# removed once the grid is built.
set band [create_obstruction -layer M6 \
  -region [list 0 0 [expr {$core_margin + $tile_band}] [expr {$die_height - $notch_height}]]]

pdngen

odb::dbObstruction_destroy $band
