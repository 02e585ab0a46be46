proc stop {message} {
  puts "flat: FAIL $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    stop "$name: cannot read $path"
  }
  return $path
}

proc note {text} {
  puts "flat: $text"
  puts $::summary "flat: $text"
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set slice_spef [input_file FLAT_SLICE_SPEF]
set sdc [input_file FLAT_SDC]
set out [setting FLAT_OUT]
set top_tree [expr {[setting FLAT_TOP_TREE] == 1}]
set top_parasitics [setting FLAT_TOP_PARASITICS]
set libraries [setting FLAT_LIBS]
foreach library $libraries {
  if {![file readable $library]} {
    stop "FLAT_LIBS: cannot read $library"
  }
}
if {$top_parasitics ni {extracted estimated none}} {
  stop "FLAT_TOP_PARASITICS is $top_parasitics, not extracted, estimated or none"
}
set top_spef ""
if {$top_parasitics ne "none"} {
  set top_spef [input_file FLAT_TOP_SPEF]
}

file mkdir [file dirname $out]
set summary [open $out.txt w]
note "mode $mode, corner $corner, constraints $sdc"
note "top from $top_netlist"
if {$top_parasitics eq "none"} {
  note "top nets have no parasitics: the top's wires count as ideal"
} elseif {$top_parasitics eq "estimated"} {
  note "top parasitics estimated from the placement, not extracted, from $top_spef"
} else {
  note "top parasitics extracted, from $top_spef"
}
note "slices from $slice_netlist, parasitics from $slice_spef"

# libraries and link
# The timer's messages while reading are kept in a file of their own, and a port whose
# width differs between the top and the slice netlist fails the run, because its bits
# are then joined out of order.
foreach library $libraries {
  read_liberty $library
}
sta::redirect_string_begin
read_verilog $slice_netlist
read_verilog $top_netlist
link_design exchange_spine
set link_messages [sta::redirect_string_end]
set messages [open $out.read.txt w]
puts -nonewline $messages $link_messages
set width_faults [regexp -all -line {does not match net size} $link_messages]
if {$width_faults} {
  regexp -line {instance (\S+ port \S+ size \d+) does not match net size (\d+)} $link_messages -> example size
  note "FAIL the slice netlist does not fit the top's instances: $width_faults port widths differ\
    (first: $example against $size), so those ports are joined out of order"
}

set slices {}
foreach index {0 1 2 3 4 5 6 7} {
  set instance [get_cells -quiet u_slice_$index]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "exchange_slice"} {
    stop "the top has no u_slice_$index of exchange_slice"
  }
  if {![llength [get_cells -quiet u_slice_$index/*]]} {
    stop "u_slice_$index is linked without its netlist"
  }
  lappend slices u_slice_$index
}

# parasitics
sta::redirect_string_begin
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $slices {
  read_spef -path $instance $slice_spef
}
set spef_messages [sta::redirect_string_end]
puts -nonewline $messages $spef_messages
close $messages
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
if {$spef_warnings} {
  note "$spef_warnings warnings while reading the parasitics, listed in $out.read.txt"
}

# constraints and clocks
# Without the top's clock tree its clock nets are single unbuffered nets, whose delays
# mean nothing, so every clock stays ideal. That assumes the top's tree will be balanced
# to the slices' insertion delay.
if {$top_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$top_tree} {
  set_propagated_clock [all_clocks]
  note "clocks propagated at every level"
} else {
  note "top clock tree not built: clocks ideal at every level"
}

# The slices' own constraints bound their crossings between pclk and xclk, and sign-off
# checks them there. The top's constraints do not name them, so they are left out here.
set synchronizers [get_pins -quiet u_slice_*/*u_sync_*.u_first/D]
if {![llength $synchronizers]} {
  stop "no synchronizer found in the slices"
}
set_false_path -to $synchronizers

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out.check_setup.txt

# reference of the port budgets
# The budgets count from the mean xclk arrival at the registers. The top's own timing
# leaves hardened blocks out of that mean, and this run takes every register, so the
# top's port slack differs from the flat slack by the gap between the two means.
if {$top_tree && [llength [info commands ::clock_arrival::measure]]} {
  lassign [::clock_arrival::measure xclk] name pins means
  set top {}
  set slices {}
  dict for {pin corners} $pins {
    if {[string match u_slice_* [get_full_name $pin]]} {
      lappend slices [lindex $corners 1]
    } else {
      lappend top [lindex $corners 1]
    }
  }
  if {[llength $top] && [llength $slices]} {
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top] * 1e12}]
    set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices] * 1e12}]
    set all_mean [expr {([tcl::mathop::+ {*}$top] + [tcl::mathop::+ {*}$slices]) / ([llength $top] + [llength $slices]) * 1e12}]
    note [format "mean xclk arrival %.1f ps at the top's %d registers, %.1f ps at the slices' %d, %.1f ps at all" \
      $top_mean [llength $top] $slice_mean [llength $slices] $all_mean]
  }
}

# worst slack of the whole spine
proc worst_path {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_ends {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "$start to $end"
}

foreach {delay name} {max setup min hold} {
  set path [worst_path $delay]
  if {$path eq ""} {
    stop "no $name path found"
  }
  set slack [get_property $path slack]
  note [format "worst %s slack %.1f ps, %s" $name $slack [path_ends $path]]
}
note [format "setup TNS %.1f ps, hold TNS %.1f ps" [total_negative_slack -max] [total_negative_slack -min]]

# paths across the slice boundaries
proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    stop "no pin matches $pattern"
  }
  return $pins
}

proc ports_of {pattern} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    stop "no port matches $pattern"
  }
  return $ports
}

set stacked {u_slice_1 u_slice_2 u_slice_3 u_slice_5 u_slice_6 u_slice_7}
set groups [list \
  "ring hops between stacked slices" [list -through [pins_of [lmap s $stacked { string cat $s/ring_in_* }]]] \
  "scan hops between stacked slices" [list -through [pins_of [lmap s $stacked { string cat $s/scan_in* }]]] \
  "slice 3 to top turn"              [list -through [pins_of u_slice_3/ring_out_*]] \
  "top turn to slice 4"              [list -through [pins_of u_slice_4/ring_in_*]] \
  "slice 7 to bottom turn"           [list -through [pins_of u_slice_7/ring_out_*]] \
  "bottom turn to slice 0"           [list -through [pins_of u_slice_0/ring_in_*]] \
  "tile inputs to the slices"        [list -from [ports_of {tile_tx_* tile_rx_sel*}]] \
  "slices to tile outputs"           [list -to [ports_of {tile_rx_data* tile_rx_valid*}]] \
  "exchange_en port"                 [list -from [ports_of exchange_en]] \
  "exchange_en distribution"         [list -through [pins_of u_slice_*/exchange_en]] \
  "xrst_n distribution"              [list -through [pins_of u_slice_*/xrst_n]] \
  "presetn distribution"             [list -through [pins_of u_slice_*/presetn]]]

proc group_slack {delay options} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$options]
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
    if {$slack < 0} {
      incr failing
    }
  }
  return [list $worst [llength $paths] $failing]
}

# The group names follow the top's own path groups, so the two can be compared.
set heading [format "%-34s %10s %7s %7s %10s %7s %7s" group setup_ps paths failing hold_ps paths failing]
note $heading
set details [open $out.paths.txt w]
set failed 0
set measured {}
foreach {name options} $groups {
  set row [format "%-34s" $name]
  foreach {delay name_of_check} {max setup min hold} {
    lassign [group_slack $delay $options] worst count failing
    if {$worst eq ""} {
      append row [format " %10s %7d %7d" none 0 0]
      continue
    }
    set slack [get_property $worst slack]
    append row [format " %10.1f %7d %7d" $slack $count $failing]
    if {$failing} {
      incr failed
    }
    if {$delay eq "max"} {
      dict set measured $name $slack
    }
    puts $details "$name, $name_of_check: [path_ends $worst]"
    close $details
    report_checks -path_delay $delay {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.paths.txt
    set details [open $out.paths.txt a]
  }
  note $row
}
close $details

# comparison with the top's own timing through the slice's view
if {[info exists ::env(FLAT_TOP_RESULT)] && $::env(FLAT_TOP_RESULT) ne ""} {
  set result [input_file FLAT_TOP_RESULT]
  set handle [open $result]
  set own {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      break
    }
    if {[regexp {^(.*\S)\s+(-?[0-9.]+)\s+[0-9]+\s+[0-9]+$} $line -> name slack]} {
      dict set own $name $slack
    }
  }
  close $handle
  if {![dict size $own]} {
    stop "no group slack in $result"
  }
  note "setup against the top's own timing, from $result"
  note [format "%-34s %10s %10s %10s" group own_ps flat_ps flat-own]
  dict for {name slack} $measured {
    if {[dict exists $own $name]} {
      set theirs [dict get $own $name]
      note [format "%-34s %10.1f %10.1f %10.1f" $name $theirs $slack [expr {$slack - $theirs}]]
    }
  }
} else {
  note "no timing of the top's own in this mode and corner is given, so none is compared"
}

# verdict
if {$width_faults} {
  note "FAIL the slice netlist does not fit the top's instances"
}
if {$failed} {
  note "FAIL boundary checks with failing paths: $failed"
}
if {!$width_faults && !$failed} {
  note "PASS no failing path across the slice boundaries"
}
close $summary
exit [expr {$failed || $width_faults ? 1 : 0}]
