set step $::env(IR_STEP)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
file mkdir $out

# The feed points of a net are those of the level's sign-off configuration, as layer,
# x and y. Without a sources entry the net is fed at the block's own supply pins.
proc signoff_sources {config net} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  if {![regexp -line -indices "^\\s*sources\\.$net\\s*=\\s*\\\[" $text found]} {
    return {}
  }

  # the list runs to its own closing bracket, over several lines
  set depth 0
  for {set index [lindex $found 1]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\[" {incr depth}
      "\]" {incr depth -1}
    }
    if {$depth == 0} break
  }
  set body [string range $text [lindex $found 1] $index]
  set sources {}
  foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
    lappend sources [list $layer $x $y]
  }
  if {$depth != 0 || ![llength $sources]} {
    error "shift_ir: cannot read sources.$net in $config"
  }
  return $sources
}

# Each feed point becomes a square pad as wide as the strap of its net that it lies
# on, 1.6 um on the top's M9, the size that the sign-off gives the same points. A
# point off every wire of its net on that layer is an error, where the solver would
# otherwise feed the nearest node it finds.
proc source_pads {net sources} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pads {}
  foreach point $sources {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        set size [expr {min([$box getDX], [$box getDY])}]
        if {$size > $width} {
          set width $size
        }
      }
    }
    if {$width == 0} {
      error "shift_ir: the source of $net at $layer $x $y lies on no wire of $net"
    }
    lappend pads [list $x $y [expr {double($width) / $dbu}]]
  }
  return $pads
}

proc analyze_net {net sources voltage file} {
  if {![llength $sources]} {
    analyze_power_grid -net $net -voltage_file $file
    return
  }
  set top_level 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        set top_level [[$box getTechLayer] getRoutingLevel]
        set top_layer [[$box getTechLayer] getName]
      }
    }
  }
  foreach point $sources {
    if {[lindex $point 0] ne $top_layer} {
      error "shift_ir: a source of $net lies on [lindex $point 0], not on the top of its grid ($top_layer)"
    }
  }
  set vsrc [file rootname $file].vsrc
  set handle [open $vsrc w]
  foreach pad [source_pads $net $sources] {
    lassign $pad x y size
    puts $handle "$x, $y, $size, $voltage"
  }
  close $handle
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $file
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
# Both take 0.01 kohm/um, 0.4 ohm a square at their minimum width.
proc upper_layer_resistance {} {
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance 0.01
  }
}

# worst drop of a voltage file, of one instance if given, and leaving out the instances
# of a list: drop in volts, instance, x, y
proc worst_drop {file reference {instance ""} {skipped {}}} {
  set worst {}
  set handle [open $file]
  if {[gets $handle] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "shift_ir: $file has no voltage header"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "shift_ir: cannot read '$line' in $file"
    }
    lassign $fields name terminal layer x y voltage
    if {($instance ne "" && $name ne $instance) || $name in $skipped} continue
    set drop [expr {abs($reference - $voltage)}]
    if {![llength $worst] || $drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
  }
  close $handle
  if {![llength $worst]} {
    error "shift_ir: no pin of [expr {$instance eq "" ? "any instance" : $instance}] in $file"
  }
  return $worst
}

# runs a command, prints its output and returns it
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error $message
  }
  return $text
}

proc total_power {} {
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [captured {report_power -digits 4}] -> power]} {
    error "shift_ir: no total in the power report"
  }
  return $power
}

# At least 95% of the pins, the share that the sign-off asks of the workload, must take
# their activity from the dump, or the power is a guess.
proc read_activity {scope} {
  set text [captured [list read_vcd -scope $scope -begin_time $::begin_step -end_time $::end_step $::env(IR_VCD)]]
  if {![regexp -line {^Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
    error "shift_ir: no pin of the design under $scope in $::env(IR_VCD)"
  }
  set counts [captured report_activity_annotation]
  if {![regexp -line {^unannotated\s+(\d+)$} $counts -> missing]} {
    error "shift_ir: no count of unannotated pins in the annotation report"
  }
  set total 0
  foreach {match count} [regexp -all -inline -line {^\S+\s+(\d+)$} $counts] {
    incr total $count
  }
  if {$total == 0 || $missing > 0.05 * $total} {
    error "shift_ir: $missing of $total pins under $scope take no activity from $::env(IR_VCD)"
  }
  return [list $pins $total]
}

# activity window
# The shift simulation marks the part of its run that shifts, in ns. The dump's own
# time steps are read from its header, since read_vcd takes the window in them.
set handle [open $::env(IR_SIM_LOG)]
set windows [regexp -all -inline -line {^ACTIVITY window ([0-9.]+) ([0-9.]+) ns$} [read $handle]]
close $handle
if {[llength $windows] != 3} {
  error "shift_ir: $::env(IR_SIM_LOG) must hold exactly one 'ACTIVITY window START END ns' line"
}
lassign $windows -> window_start window_end

set timescale {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end}
set handle [open $::env(IR_VCD)]
set header ""
while {[gets $handle line] >= 0 && ![string match "*\$enddefinitions*" $line]} {
  append header "$line "
  if {[regexp $timescale $header]} break
}
close $handle
if {![regexp $timescale $header -> multiple unit]} {
  error "shift_ir: no timescale in the header of $::env(IR_VCD)"
}
set step_ns [expr {$multiple * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin_step [expr {wide(round($window_start / $step_ns))}]
set end_step [expr {wide(round($window_end / $step_ns))}]
if {$end_step <= $begin_step} {
  error "shift_ir: empty activity window $window_start to $window_end ns"
}
puts "shift_ir: activity from $window_start to $window_end ns, steps $begin_step to $end_step of $multiple $unit"

set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage
upper_layer_resistance

# Every clock network takes the activity of the dump, not the period of its clock in
# the constraints, since xclk and pclk are stopped while the chains shift. read_vcd
# needs a clock, so a virtual one of the shift period stands in.
delete_clock [all_clocks]
create_clock -name shift_frame -period 10000

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set reference [dict create VDD $supply VSS 0.0]
set sources [dict create]
foreach net {VDD VSS} {
  dict set sources $net [signoff_sources $::env(IR_SIGNOFF) $net]
}

if {$step eq "slice"} {

  # each slice with its own activity, on its own grid
  set results [open $out/slices.txt w]
  foreach instance $::env(IR_SLICES) {
    lassign [read_activity $::env(IR_SCOPE)/$instance] pins
    set power [total_power]
    set line [format "%s power %.6e pins %d" $instance $power $pins]
    foreach net {VDD VSS} {
      analyze_net $net [dict get $sources $net] [dict get $reference $net] $out/$instance.$net.csv
      lassign [worst_drop $out/$instance.$net.csv [dict get $reference $net]] drop cell x y
      append line [format " %s %.6e %s %s %s" $net $drop $cell $x $y]
    }
    puts $results $line
    flush $results
  }
  close $results

} else {

  # slices as analyzed on their own
  set slice_power [dict create]
  set slice_drop [dict create]
  set handle [open $out/slices.txt]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) power (\S+) pins \d+ VDD (\S+) \S+ \S+ \S+ VSS (\S+) \S+ \S+ \S+$} $line -> instance power vdd vss]} {
      error "shift_ir: cannot read '$line' in $out/slices.txt"
    }
    dict set slice_power $instance $power
    dict set slice_drop $instance [dict create VDD $vdd VSS $vss]
  }
  close $handle

  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
    }
  }
  if {[lsort $blocks] ne [lsort [dict keys $slice_power]]} {
    error "shift_ir: the top holds the blocks [lsort $blocks], the slices analyzed are [lsort [dict keys $slice_power]]"
  }

  # The top's own cells take the top's activity, and each slice draws the power of
  # its own analysis, spread over its supply pins. That analysis leaves the slice's
  # outputs unloaded, so the switching of the top's wires that they drive, which the
  # power report books to the slice instance, is added to it.
  lassign [read_activity $::env(IR_SCOPE)] pins pin_count
  set all_power [total_power]
  set wire_power 0.0
  set slice_total 0.0
  dict for {instance power} $slice_power {
    set wires [lindex [sta::instance_power [get_cells $instance]] 3]
    set wire_power [expr {$wire_power + $wires}]
    dict set slice_wires $instance $wires
    dict set slice_power $instance [expr {$power + $wires}]
    set slice_total [expr {$slice_total + $power + $wires}]
    set_pdnsim_inst_power -inst $instance -power [dict get $slice_power $instance]
  }
  set top_power [expr {$all_power - $wire_power}]

  set report [open $out/report.txt w]
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit unknown
  }
  puts $report "checked on the tree of commit $commit, top layout $::env(STAGE_IN)"
  puts $report [format "activity %s to %s ns of %s, %d of %d pins of the top annotated" \
    $window_start $window_end $::env(IR_VCD) $pins $pin_count]
  puts $report [format "power at TT, %.2f V: top cells %.3f mW, slices %.3f mW (of which their outputs' wires %.3f mW), total %.3f mW" \
    $supply [expr {1000 * $top_power}] [expr {1000 * $slice_total}] [expr {1000 * $wire_power}] \
    [expr {1000 * ($top_power + $slice_total)}]]
  foreach net {VDD VSS} {
    set pads [source_pads $net [dict get $sources $net]]
    puts $report [format "sources %s: %d pads on %s, %s um" $net [llength $pads] \
      [lsort -unique [lmap point [dict get $sources $net] {lindex $point 0}]] \
      [lsort -unique -real [lmap pad $pads {lindex $pad 2}]]]
  }
  set worst {0 {} {}}
  foreach net {VDD VSS} {
    analyze_net $net [dict get $sources $net] [dict get $reference $net] $out/top.$net.csv
    lassign [worst_drop $out/top.$net.csv [dict get $reference $net] "" [dict keys $slice_power]] drop cell x y
    puts $report [format "top %s worst %.3f mV (%.3f%%) at %s (%s, %s)" \
      $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $cell $x $y]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $net "the top's own cells"]
    }
    # The slice's own analysis holds its supply pins at the supply, so the top's drop at
    # those pins adds to it.
    foreach instance [lsort [dict keys $slice_power]] {
      set at_slice [lindex [worst_drop $out/top.$net.csv [dict get $reference $net] $instance] 0]
      set own [dict get $slice_drop $instance $net]
      set total [expr {$at_slice + $own}]
      puts $report [format "%s %s shift power %.3f mW, top %.3f mV + slice %.3f mV = %.3f mV (%.3f%%)" \
        $instance $net [expr {1000 * [dict get $slice_power $instance]}] [expr {1000 * $at_slice}] \
        [expr {1000 * $own}] [expr {1000 * $total}] [expr {100 * $total / $supply}]]
      if {$total > [lindex $worst 0]} {
        set worst [list $total $net $instance]
      }
    }
  }

  # verdict, open if the limit is missed and the pending list holds the item
  set limit [expr {$::env(IR_LIMIT_PCT) / 100.0 * $supply}]
  lassign $worst drop net where
  set verdict [format "shift IR: worst %.3f mV (%.3f%%) on %s at %s, limit %s%% (%.1f mV)" \
    [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $net $where $::env(IR_LIMIT_PCT) [expr {1000 * $limit}]]
  set key shift_ir.all.drop
  set reason ""
  if {$::env(IR_PENDING) ne ""} {
    set handle [open $::env(IR_PENDING)]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s*(.*?)\s*$} $line -> name text] && $name eq $key} {
        if {$text eq ""} {
          error "shift_ir: $key in $::env(IR_PENDING) has no reason"
        }
        set reason $text
      }
    }
    close $handle
  }
  if {$drop <= $limit && $reason eq ""} {
    puts $report "PASS $verdict"
  } elseif {$drop <= $limit} {
    puts $report "FAIL $verdict, and $key is still listed in $::env(IR_PENDING)"
  } elseif {$reason ne ""} {
    puts $report "OPEN $verdict ($key: $reason)"
  } else {
    puts $report "FAIL $verdict"
  }
  close $report
}
