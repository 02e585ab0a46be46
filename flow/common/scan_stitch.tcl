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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [kept_plain [$inst getName]]} {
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
  dict lappend groups "$domain $phase" $inst
}

# Chain plan: every chain takes at most the mean length rounded up, and each group
# fills as few chains as that allows. The sum must match the ports exactly, or the
# counts and the port count do not belong together.
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set scanned 0
dict for {key members} $groups {
  incr scanned [llength $members]
}
set longest [expr {($scanned + $ports - 1) / $ports}]
set plan {}
set planned 0
foreach domain $scan_domain_clocks {
  for {set phase 0} {$phase < [llength $scan_phase_clocks]} {incr phase} {
    if {![dict exists $groups "$domain $phase"]} {
      continue
    }
    set count [llength [dict get $groups "$domain $phase"]]
    set chains [expr {($count + $longest - 1) / $longest}]
    lappend plan [list $domain $phase $count $chains]
    incr planned $chains
  }
}
puts "scan: $scanned flops for $ports chains of at most $longest"
foreach row $plan {
  lassign $row domain phase count chains
  puts [format "scan: %s phase %d, %d flops in %d chains" $domain $phase $count $chains]
}
if {$planned != $ports} {
  error "scan: the groups need $planned chains and the block has $ports scan_in ports"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes one horizontal strip of its group, runs west along the strip's
# lower half and back east along its upper half, so that both of its ends lie at the
# east edge with the scan ports. Strips are stacked upwards in chain order.
set ordered {}
foreach row $plan {
  lassign $row domain phase count chains
  set placed {}
  foreach inst [dict get $groups "$domain $phase"] {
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
    set half [expr {($length + 1) / 2}]
    set outward [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set inward [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set members {}
    foreach item [concat $outward $inward] {
      lappend members [lindex $item 0]
    }
    lappend ordered [list $domain $phase $members]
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
set index 0
set lengths {}
foreach chain $ordered {
  lassign $chain domain phase members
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
  incr index
}
close $record
puts "scan: $index chains stitched, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

flow_hook stitch
save_stage
