set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# The workload sends random data on every lane in every cycle, so every input is
# taken to toggle at the rate given in the block's setup.
set_power_activity -input -activity $drop_input_activity
report_power > $::env(STAGE_OUT).power.txt

# static drop with the supply pins as the sources
set_pdnsim_net_voltage -net VDD -voltage $drop_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $::env(STAGE_OUT).txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(STAGE_OUT).$net.voltage.csv

  # worst pin of the net, from the voltage file
  set supply [expr {$net eq "VDD" ? $drop_supply_voltage : 0.0}]
  set worst {0.0 {} 0 0}
  set handle [open $::env(STAGE_OUT).$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($supply - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  close $handle
  lassign $worst drop instance x y
  puts $summary [format "%s worst drop %.2f mV (%.3f%%) at %s (%s, %s)" \
    $net [expr {1000 * $drop}] [expr {100 * $drop / $drop_supply_voltage}] $instance $x $y]
}
close $summary
