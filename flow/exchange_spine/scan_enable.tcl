set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan enable: net [$net getName] has no driver"
}

# root of the internal scan enable
# Placement's repairs have buffered the net since the swap, so the controller's own
# gate is found back through buffers from the pin that the setup names.
if {![regexp {^(.+)/([^/]+)$} $scan_enable_net -> inst_name pin_name]} {
  error "scan enable: $scan_enable_net names no pin"
}
set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
set root [driver_of $net]
while {[is_buffer [$root getInst]]} {
  set net [[[$root getInst] findITerm A] getNet]
  set root [driver_of $net]
}
set root_net $net
puts "scan enable: driven by [[$root getInst] getName]/[[$root getMTerm] getName]"

# sinks, behind any buffers
# Inverters are logic of the clock multiplexers' selects and count as sinks.
set sinks {}
set old_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[llength [$net getBTerms]]} {
    error "scan enable: net [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend old_buffers [$iterm getInst]
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
puts "scan enable: [llength $sinks] sinks behind [llength $old_buffers] buffers"

# The median split keeps the database's order among loads that share a coordinate, so
# sinks and old buffers are taken in name order. The tree then follows the netlist and
# the placement alone, not the order in which the database lists a net's pins.
proc by_name {objects name} {
  lmap pair [lsort -index 0 [lmap object $objects {list [$name $object] $object}]] {lindex $pair 1}
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc inst_name {inst} {
  $inst getName
}
set sinks [by_name $sinks pin_name]
set old_buffers [by_name $old_buffers inst_name]

# old buffers
# Their nets go only once every old buffer has gone, since a net that still fed a later
# buffer would otherwise be left without pins.
foreach sink $sinks {
  if {[$sink getNet] ne $root_net} {
    $sink disconnect
    $sink connect $root_net
  }
}
set old_nets [lmap buffer $old_buffers {[$buffer findITerm Y] getNet}]
foreach buffer $old_buffers {
  odb::dbInst_destroy $buffer
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# halves at the median of the wider side
proc clusters {loads fanout span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1] $fanout $span] [clusters [lrange $sorted $half end] $fanout $span]
}

# A load alone in its cluster goes up to the next level unbuffered.
set tree_buffers {}
set tree_levels {}
proc hang_level {loads fanout span cell name} {
  set inputs {}
  set passed {}
  foreach cluster [clusters $loads $fanout $span] {
    if {[llength $cluster] == 1} {
      lappend passed [lindex $cluster 0]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set pins [lmap load $cluster {sta::db_to_sta_pin [lindex $load 0]}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name $name]]
    lappend ::tree_buffers $buffer
    lappend inputs [$buffer findITerm A]
  }
  detailed_placement
  lappend ::tree_levels "$name: [llength $inputs] x $cell, fanout $fanout and span $span um at most"
  concat $passed [lmap input $inputs {concat [list $input] [location_of $input]}]
}

set loads [lmap sink $sinks {concat [list $sink] [location_of $sink]}]

# bank levels
set loads [hang_level $loads 20 30 BUFx4_ASAP7_75t_R scan_enable_leaf]
set loads [hang_level $loads 8 60 BUFx6f_ASAP7_75t_R scan_enable_branch]
set loads [hang_level $loads 6 100 BUFx8_ASAP7_75t_R scan_enable_group]

# trunk down the centre channel
# The controller sits at the top edge and the bottom bank 300 um below it, so the trunk
# keeps to the channel between the slices' columns with a station at least every 80 um.
# Each remaining load hangs on the station nearest in height.
set west 0
set east [[$block getDieArea] xMax]
set middle [expr {$east / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle && [$box xMax] > $west} {
    set west [$box xMax]
  } elseif {[$box xMin] >= $middle && [$box xMin] < $east} {
    set east [$box xMin]
  }
}
set channel_x [expr {($west + $east) / 2.0 / $dbu}]

set trunk_step 80.0
lassign [location_of $root] root_x root_y
set lowest [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 2}]]
set stations [expr {max(1, int(ceil(($root_y - $lowest) / $trunk_step)))}]
set station_loads {}
for {set k 0} {$k <= $stations} {incr k} {
  lappend station_loads {}
}
foreach load $loads {
  set k [expr {max(0, int(round(($root_y - [lindex $load 2]) / ($root_y - $lowest) * $stations)))}]
  lset station_loads $k [concat [lindex $station_loads $k] [list $load]]
}

# stations, from the far end up
set next {}
set trunk_buffers 0
for {set k $stations} {$k >= 0} {incr k -1} {
  set pins [lmap load [lindex $station_loads $k] {sta::db_to_sta_pin [lindex $load 0]}]
  if {$next ne ""} {
    lappend pins [sta::db_to_sta_pin $next]
  }
  if {[llength $pins] == 0} continue
  if {$k == 0} {
    set location [list $root_x $root_y]
  } else {
    set location [list $channel_x [expr {$root_y - $k * ($root_y - $lowest) / $stations}]]
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name scan_enable_trunk -net_name scan_enable_trunk]]
  lappend tree_buffers $buffer
  incr trunk_buffers
  set next [$buffer findITerm A]
}
detailed_placement
lappend tree_levels "scan_enable_trunk: $trunk_buffers x BUFx12f_ASAP7_75t_R in series, $trunk_step um apart at most"
check_placement -verbose

# Every later repair would buffer or size the tree again in the flow's constraints,
# and sign-off's modes hold it constant, so its cells and nets are kept as built.
set tree_nets [list $root_net]
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
  lappend tree_nets [[$buffer findITerm Y] getNet]
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# check of the tree
# Slew is held to half the Liberty limit of 320 ps on the placement's estimate, to
# leave room for routing. Constraints that hold the enable constant leave its slews
# untimed, so the check fails on a root without arrival.
estimate_parasitics -placement
set slew_limit 160.0
set fanout_limit 20
set faults {}

set root_arrival [get_property [sta::db_to_sta_pin $root] arrival_max]
if {![string is double -strict $root_arrival] || [string match -nocase *inf* $root_arrival]} {
  lappend faults "no arrival at the root ($root_arrival): the constraints hold the scan enable constant or leave it untimed"
}

set worst_slew 0
set worst_pin ""
set worst_fanout 0
set sink_arrivals {}
foreach net $tree_nets {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {![is_buffer [$iterm getInst]]} {
      lappend sink_arrivals [get_property $pin arrival_max]
    }
  }
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
}

if {[llength $sink_arrivals] != [llength $sinks]} {
  lappend faults "[llength $sink_arrivals] sinks reached by the tree, [llength $sinks] expected"
}
if {$worst_slew > $slew_limit} {
  lappend faults "slew [format %.1f $worst_slew] ps at $worst_pin, over $slew_limit"
}
if {$worst_fanout > $fanout_limit} {
  lappend faults "fanout $worst_fanout, over $fanout_limit"
}

set report [open $::env(STAGE_OUT).scan_enable.txt w]
puts $report "root [[$root getInst] getName]/[[$root getMTerm] getName]"
puts $report "sinks [llength $sinks], buffers removed [llength $old_buffers], buffers [llength $tree_buffers]"
foreach level $tree_levels {
  puts $report "level $level"
}
puts $report "worst slew [format %.1f $worst_slew] ps at $worst_pin"
puts $report "worst fanout $worst_fanout"
if {[llength $faults] == 0} {
  set first [expr {[tcl::mathfunc::min {*}$sink_arrivals] - $root_arrival}]
  set last [expr {[tcl::mathfunc::max {*}$sink_arrivals] - $root_arrival}]
  puts $report "insertion [format %.1f $first] to [format %.1f $last] ps"
}
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
if {[llength $faults]} {
  error "scan enable: [join $faults {; }]"
}

source $block_dir/../common/reports.tcl
save_stage
