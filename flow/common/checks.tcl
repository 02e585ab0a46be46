set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
read_db $::env(STAGE_IN)

set faults {}

# constraints that match nothing
# Each object query of the SDC is watched while the file is read; one that finds
# nothing, unless asked with -quiet, is a fault.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename checked_$query $query
}
foreach item $unmatched {
  lappend faults "constraint matches nothing: $item"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
set report $::env(STAGE_OUT).unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
if {[file size $report] > 0} {
  lappend faults "unconstrained endpoints or unclocked registers, see $report"
}

# placement and macros
set report $::env(STAGE_OUT).placement.txt
file delete $report
check_placement -verbose -report_file_name $report
if {[file exists $report] && [file size $report] > 0} {
  lappend faults "illegal placement, see $report"
}
set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] is not fixed inside the die"
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(STAGE_OUT).$net.grid.txt} message]} {
    lappend faults "supply $net: $message"
  }
}

set handle [open $::env(STAGE_OUT).faults.txt w]
foreach fault $faults {
  puts $handle $fault
  puts "fault: $fault"
}
close $handle
if {[llength $faults] > 0} {
  error "checks: [llength $faults] faults"
}
puts "checks: clean"
