set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
read_def $::env(STAGE_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# sheet and cut resistance
# The kit's wire resistance per micron at each layer's minimum width gives its sheet
# resistance. M8 and M9 have none in the kit and take that of M7.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $handle]
close $handle
foreach {-> name kohms} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance ([0-9.Ee+-]+)} $rc] {
  set wire($name) $kohms
}
set wire(M8) $wire(M7)
set wire(M9) $wire(M7)
foreach name [array names wire] {
  set width_layer [expr {$name in {M8 M9} ? "M7" : $name}]
  set width [expr {[[$tech findLayer $width_layer] getWidth] / double($dbu)}]
  [$tech findLayer $name] setResistance [expr {1000 * $wire($name) * $width}]
}
foreach {-> name kohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $rc] {
  [$tech findLayer $name] setResistance [expr {1000 * $kohms}]
}
if {[array size wire] != 9} {
  error "drop: [array size wire] metal layers with resistance"
}

# load
# Before placement only the slices stand, so they carry the whole workload power of
# the spine, the top's own cells included, in equal shares.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "exchange_slice"} {
    lappend slices $inst
  }
}
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$drop_workload_power / [llength $slices]}]
}

# sources
# Each bump is a set of points on its net's M9 crossings, each a pin box of the
# strap width, as the grid wrote them.
set handle [open $::env(BUMPS)]
set bumps [read $handle]
close $handle
set half [expr {round(0.8 * $dbu)}]
set supply(VDD) $drop_supply_voltage
set supply(VSS) 0.0
set_pdnsim_net_voltage -net VDD -voltage $supply(VDD)
set_pdnsim_net_voltage -net VSS -voltage $supply(VSS)

set summary [open $::env(STAGE_OUT).txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![regexp "sources.$net_name = \\\[(\[^\\n\]*)\\\]" $bumps -> entries]} {
    error "drop: no $net_name sources in $::env(BUMPS)"
  }
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {"(M\d)", ([0-9.]+), ([0-9.]+)} $entries] {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $::env(STAGE_OUT).$net_name.voltage.csv

  # worst slice pin
  set worst {0.0 {} 0 0}
  set handle [open $::env(STAGE_OUT).$net_name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($supply($net_name) - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  close $handle
  lassign $worst drop instance x y
  puts $summary [format "%s worst drop %.2f mV (%.3f%%) at %s (%s, %s), %d source points, %.1f mW on %d slices" \
    $net_name [expr {1000 * $drop}] [expr {100 * $drop / $drop_supply_voltage}] $instance $x $y \
    $count [expr {1000 * $drop_workload_power}] [llength $slices]]
  odb::dbBTerm_destroy $port
}
close $summary
