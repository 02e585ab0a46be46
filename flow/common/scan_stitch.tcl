set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

set block [ord::get_db_block]

# clocks that name a flop's domain and shift phase, ports by default; the top names
# its controller's phase gates instead, since its phases are made inside it
if {![info exists scan_domain_clocks]} {
  set scan_domain_clocks {xclk pclk}
}
if {![info exists scan_phase_clocks]} {
  set scan_phase_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
}

# Each partition, a list of instance patterns, takes an equal share of the free chain
# ports; a block without partitions is one.
if {![info exists scan_partitions]} {
  set scan_partitions [list *]
}

proc partition_of {name} {
  set index 0
  foreach patterns $::scan_partitions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  return -1
}

# Flops that join the end of a chain which the RTL already runs through the block's
# own blocks, as pairs of that chain's scan_out index and instance patterns.
if {![info exists scan_chain_tails]} {
  set scan_chain_tails {}
}

proc tail_of {name} {
  foreach {index patterns} $::scan_chain_tails {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $index
      }
    }
  }
  return -1
}

proc kept_plain {name} {
  foreach pattern $::scan_plain_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock sources of a net, back through buffers, clock muxes and the clock input of
# each clock gate. A clock made by a register is no source.
proc clock_sources {net} {
  set key [$net getName]
  if {[info exists ::clock_memo($key)]} {
    return $::clock_memo($key)
  }
  set ::clock_memo($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst getName] in $::scan_phase_clocks} {
      lappend sources [$inst getName]
      continue
    }
    set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set clock_pin [expr {[[$input getMTerm] getSigType] eq "CLOCK"}]
      if {$clock_pin && !$gate} {
        set sources {}
        break
      }
      if {$gate && !$clock_pin} {
        continue
      }
      lappend sources {*}[clock_sources [$input getNet]]
    }
  }
  set ::clock_memo($key) [lsort -unique $sources]
  return $::clock_memo($key)
}

# scan flops by domain and phase
set groups [dict create]
set tails [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [kept_plain [$inst getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFL* [$master getName]]} {
    error "scan: [$inst getName] is a falling-edge scan flop, which needs a lockup latch in its chain"
  }
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  set domain {}
  set phase {}
  foreach source $sources {
    if {$source in $scan_domain_clocks} {
      lappend domain $source
    }
    set index [lsearch -exact $scan_phase_clocks $source]
    if {$index >= 0} {
      lappend phase $index
    }
  }
  if {[llength $domain] != 1 || [llength $phase] != 1} {
    error "scan: [$inst getName] is clocked from '$sources', not from one domain and one phase"
  }
  set tail [tail_of [$inst getName]]
  if {$tail >= 0} {
    dict lappend tails $tail [list $domain $phase $inst]
    continue
  }
  set partition [partition_of [$inst getName]]
  if {$partition < 0} {
    error "scan: [$inst getName] lies in no partition of scan_partitions"
  }
  dict lappend groups "$partition $domain $phase" $inst
}

# Chain ports are the scan_in ports that drive nothing yet, in order; at a top the
# chains through its blocks already hold the others.
proc free_port {bterm} {
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

set ports {}
for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  if {[free_port $bterm]} {
    lappend ports $index
  }
}
set share [expr {[llength $ports] / [llength $scan_partitions]}]
if {$share * [llength $scan_partitions] != [llength $ports] || $share == 0} {
  error "scan: [llength $ports] free scan_in ports do not divide among [llength $scan_partitions] partitions"
}

# Chain plan: each group of a partition starts with one chain, and the next chain
# goes to the group whose chains are longest until the partition's ports are used.
# That keeps the longest chain as short as the groups allow.
set plan {}
for {set partition 0} {$partition < [llength $scan_partitions]} {incr partition} {
  set rows {}
  set chains {}
  foreach domain $scan_domain_clocks {
    for {set phase 0} {$phase < [llength $scan_phase_clocks]} {incr phase} {
      if {[dict exists $groups "$partition $domain $phase"]} {
        lappend rows [list $domain $phase [llength [dict get $groups "$partition $domain $phase"]]]
        lappend chains 1
      }
    }
  }
  if {[llength $chains] > $share} {
    error "scan: partition $partition has [llength $chains] groups for $share chain ports"
  }
  while {[tcl::mathop::+ {*}$chains] < $share} {
    set longest -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set count [lindex $rows $index 2]
      set length [expr {($count + [lindex $chains $index] - 1) / [lindex $chains $index]}]
      if {$length > $longest} {
        set longest $length
        set widest $index
      }
    }
    lset chains $widest [expr {[lindex $chains $widest] + 1}]
  }
  foreach row $rows count $chains {
    lassign $row domain phase flops
    lappend plan [list $partition $domain $phase $flops $count]
  }
}
set scanned 0
set longest 0
foreach row $plan {
  lassign $row partition domain phase flops count
  incr scanned $flops
  set longest [expr {max($longest, ($flops + $count - 1) / $count)}]
}
puts "scan: $scanned flops for [llength $ports] chains of at most $longest"
foreach row $plan {
  lassign $row partition domain phase flops count
  set label [expr {[llength $scan_partitions] > 1 ? "[lindex $scan_partitions $partition 0] " : ""}]
  puts [format "scan: %s%s phase %d, %d flops in %d chains" $label $domain $phase $flops $count]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes one horizontal strip of its group, runs away from its ports along
# the strip's lower half and back along its upper half, so that both of its ends lie
# on the side of the strip nearest its scan ports. Strips are stacked upwards in
# chain order.
proc port_x {index} {
  set box [[$::block findBTerm "scan_in\[$index\]"] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set ordered {}
set port_index 0
foreach row $plan {
  lassign $row partition domain phase count chains
  set placed {}
  foreach inst [dict get $groups "$partition $domain $phase"] {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set base [expr {$count / $chains}]
  set extra [expr {$count % $chains}]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    set middle [expr {[tcl::mathop::+ {*}[lmap item $strip {lindex $item 1}]] / $length}]
    set away [expr {[port_x [lindex $ports $port_index]] >= $middle ? "-decreasing" : "-increasing"}]
    set back [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]
    set half [expr {($length + 1) / 2}]
    set outward [lsort -integer $away -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set inward [lsort -integer $back -index 1 [lrange $strip $half end]]
    set members {}
    foreach item [concat $outward $inward] {
      lappend members [lindex $item 0]
    }
    lappend ordered [list [lindex $ports $port_index] $domain $phase $members]
    incr port_index
  }
}

# the port's net, made where the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low behind its port buffer. The input of the last buffer on
# that path takes the chain's last QN instead, and a tie cell left without loads goes.
proc connect_scan_out {name net} {
  set bterm [$::block findBTerm $name]
  set load [$bterm getNet]
  set previous {}
  while {$load ne "NULL"} {
    set driver {}
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set previous $driver
    set load [[$driver findITerm A] getNet]
  }
  if {$previous eq ""} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  set input [$previous findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

# stitch: scan_in, QN to SI along the chain, last QN to scan_out
set record [open $::env(STAGE_OUT).chains.txt w]
puts $record "chain domain phase length inverted first last"
set lengths {}
foreach chain $ordered {
  lassign $chain index domain phase members
  set source [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $source
    }
  }
  connect_scan_out "scan_out\[$index\]" $source

  # every SDFH hop inverts, so a chain of odd length returns the complement
  set length [llength $members]
  lappend lengths $length
  puts $record [format "%d %s %d %d %d %s %s" $index $domain $phase $length [expr {$length % 2}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $record

# A tail follows the block pin that ends its chain, and its last QN drives scan_out
# instead. The pin's net keeps the first SI as its load.
dict for {index members} $tails {
  if {[llength [lsort -unique [lmap member $members {lrange $member 0 1}]]] != 1} {
    error "scan: the flops joining chain $index are not of one domain and phase"
  }
  lassign [lindex $members 0] domain phase
  set members [lmap member [lsort -integer -index 1 [lmap member $members {list [lindex $member 2] {*}[centre [lindex $member 2]]}]] {lindex $member 0}]
  set load [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
    error "scan: scan_out\[$index\] is not driven by a block's chain"
  }
  set source $load
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $source
    set source [[$inst findITerm QN] getNet]
  }
  connect_scan_out "scan_out\[$index\]" $source
  puts "scan: $domain phase $phase, [llength $members] flops join the end of chain $index after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
puts "scan: [llength $ordered] chains stitched, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# scan input buffers
# The RTL leaves scan_in unread, so placement gave those ports no buffer, and the
# stitch joins each straight to its chain's first flop. A block that names a
# scan_input_buffer gives each such port a held buffer beside its pin, as every other
# port has. The top buffers its bare ports in its repair stage instead.
if {[info exists scan_input_buffer]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach index $ports {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $scan_input_buffer -net [[$bterm getNet] getName] -location $location \
      -buffer_name scan_input -net_name scan_input_buffered]
    set_dont_touch $buffer
  }
  detailed_placement
  check_placement -verbose
  puts "scan: [llength $ports] scan_in ports buffered"
}

flow_hook stitch
save_stage
