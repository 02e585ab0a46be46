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

# The grid generator keeps its via stacks a spacing away from a keep-out. At the
# notch that left the rail of the row below it without a stack up to the M5 straps,
# fed only from east of the notch over 28 um of rail. While the grid is built the
# keep-out on M3 to M6 starts 90 nm higher, and the stacks that this allows stay
# below its real edge.
set lifted {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M3 M4 M5 M6} && [$box yMin] == round([lindex $keep_out 1] * $dbu)} {
    lappend lifted $layer
    odb::dbObstruction_destroy $obstruction
  }
}
set lifted_region [list 0 [expr {[lindex $keep_out 1] + 0.09}] $notch_width $die_height]
set temporary {}
foreach layer $lifted {
  lappend temporary [create_obstruction -region $lifted_region -layer $layer]
}

pdngen

odb::dbObstruction_destroy $band
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}
foreach layer $lifted {
  create_obstruction -region $keep_out -layer $layer
}
