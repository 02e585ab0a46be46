proc stop {message} {
  puts "views: FAIL $message"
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

set kind [setting VIEWS_KIND]
if {$kind ni {flat view}} {
  stop "VIEWS_KIND is $kind, not flat or view"
}
set out [setting VIEWS_OUT]
set top_netlist [input_file VIEWS_TOP_NETLIST]
set constraints [input_file VIEWS_SDC]
foreach library [setting VIEWS_LIBS] {
  if {![file readable $library]} {
    stop "VIEWS_LIBS: cannot read $library"
  }
  read_liberty $library
}
file mkdir [file dirname $out]

# The spine's ports, from its netlist, which both sides share.
set handle [open $top_netlist]
set text [read $handle]
close $handle
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend ports [list $direction [string trim $range] $name]
}
if {![llength $ports]} {
  stop "no port declared in $top_netlist"
}

# design
# The view side wraps the spine's Liberty cell in a harness with the same ports, so that
# both sides are timed from the same port names.
if {$kind eq "view"} {
  read_liberty [input_file VIEWS_LIB]
  set harness [open $out.harness.v w]
  puts $harness "module views_harness ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $harness "  $direction $range $name;"
  }
  puts $harness "  exchange_spine u_spine ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $harness "endmodule"
  close $harness
  read_verilog $out.harness.v
  link_design views_harness
} else {
  read_verilog [input_file VIEWS_SLICE_NETLIST]
  read_verilog $top_netlist
  link_design exchange_spine
  read_spef [input_file VIEWS_TOP_SPEF]
  set slice_spef [input_file VIEWS_SLICE_SPEF]
  foreach index {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice_$index $slice_spef
  }
}

# constraints
# Periods, uncertainty and derates are the spine's own. Every port counts from its
# clock's ideal edge, since the harness has no register to take a mean from, and the
# inputs have no driver, as when the views were written.
set handle [open $constraints]
set sdc [read $handle]
close $handle
foreach clock {xclk pclk} {
  if {![regexp -line "^set ${clock}_period (\\S+)$" $sdc -> period($clock)]} {
    stop "no ${clock}_period in $constraints"
  }
}
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\\S+) " $sdc -> uncertainty($check)]} {
    stop "no $check uncertainty in $constraints"
  }
}
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+)$" $sdc -> derate($side)]} {
    stop "no $side derate in $constraints"
  }
}
create_clock -name xclk -period $period(xclk) [get_ports xclk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
set_clock_groups -asynchronous -group xclk -group pclk
set_clock_uncertainty -setup $uncertainty(setup) [all_clocks]
set_clock_uncertainty -hold $uncertainty(hold) [all_clocks]
set_timing_derate -early $derate(early)
set_timing_derate -late $derate(late)
set_propagated_clock [all_clocks]

# functional clocks
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]

set groups [list \
  "tile inputs"       input  xclk {tile_tx_data[*] tile_tx_valid[*] tile_rx_sel[*]} \
  "tile outputs"      output xclk {tile_rx_data[*] tile_rx_valid[*]} \
  "exchange_en"       input  xclk exchange_en \
  "apb inputs"        input  pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  "apb outputs"       output pclk {apb_prdata[*] apb_pready apb_pslverr}]
foreach {name way clock pattern} $groups {
  set group_ports [get_ports $pattern]
  if {![llength $group_ports]} {
    stop "no port matches $pattern"
  }
  set_${way}_delay 0 -clock $clock $group_ports
}

# worst setup and hold slack of every port, in ps
# The views are written with scan_mode free, so their xclk arcs hold the later of the
# two ways into the slices, straight (func) and through the capture gate (capture).
# Flat timing takes the worse of the two modes at every port.
set modes [expr {$kind eq "flat" ? {0 1} : {0}}]
set slack {}
foreach mode $modes {
  set_case_analysis $mode [get_ports scan_mode]
  foreach {name way clock pattern} $groups {
    set option [expr {$way eq "input" ? "-from" : "-to"}]
    foreach port [get_ports $pattern] {
      set key [list $name [get_full_name $port]]
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay $option $port -group_path_count 1]
        if {![llength $paths]} continue
        set value [get_property [lindex $paths 0] slack]
        if {![dict exists $slack $key $delay] || $value < [dict get $slack $key $delay]} {
          dict set slack $key $delay $value
        }
      }
    }
  }
}
set table [open $out.$kind.tsv w]
foreach {name way clock pattern} $groups {
  foreach port [get_ports $pattern] {
    set key [list $name [get_full_name $port]]
    set row $key
    foreach delay {max min} {
      lappend row [expr {[dict exists $slack $key $delay] ? [format %.2f [dict get $slack $key $delay]] : "none"}]
    }
    puts $table [join $row \t]
  }
}
close $table
puts "views: $kind side of [llength $ports] ports timed, slacks in $out.$kind.tsv"
if {$kind eq "flat"} {
  exit 0
}

# comparison with flat timing
# A view may read a port's slack lower than flat timing does, but never higher by more
# than the tolerance, so that a level above is not given margin that the netlist lacks.
set tolerance [setting VIEWS_TOLERANCE]
set flat {}
set handle [open [input_file VIEWS_FLAT_TSV]]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name port setup hold
  dict set flat $port [list $setup $hold]
}
close $handle
set handle [open $out.view.tsv]
set view [split [string trim [read $handle]] \n]
close $handle
set summary [open $out.txt w]
proc note {text} {
  puts "views: $text"
  puts $::summary "views: $text"
}
note [format "%-14s %-6s %7s %10s %10s %10s %10s %s" group check ports flat_ps view_ps min_diff max_diff worst_port]
set optimistic 0
foreach {name way clock pattern} $groups {
  foreach check {setup hold} column {2 3} {
    set count 0
    set worst_flat ""
    set worst_view ""
    set low ""
    set high ""
    set worst_port ""
    foreach line $view {
      set fields [split $line \t]
      if {[lindex $fields 0] ne $name} continue
      set port [lindex $fields 1]
      set theirs [lindex $fields $column]
      if {![dict exists $flat $port]} {
        stop "$port has no flat slack"
      }
      set ours [lindex [dict get $flat $port] [expr {$column - 2}]]
      if {$theirs eq "none" && $ours eq "none"} continue
      if {$theirs eq "none" || $ours eq "none"} {
        note "FAIL $port $check: flat $ours, view $theirs"
        incr optimistic
        continue
      }
      incr count
      set difference [expr {$theirs - $ours}]
      if {$worst_flat eq "" || $ours < $worst_flat} { set worst_flat $ours }
      if {$worst_view eq "" || $theirs < $worst_view} { set worst_view $theirs }
      if {$low eq "" || $difference < $low} { set low $difference }
      if {$high eq "" || $difference > $high} {
        set high $difference
        set worst_port $port
      }
      if {$difference > $tolerance} {
        incr optimistic
      }
    }
    if {!$count} {
      note [format "%-14s %-6s %7d %10s" $name $check 0 none]
      continue
    }
    note [format "%-14s %-6s %7d %10.1f %10.1f %10.2f %10.2f %s" $name $check $count $worst_flat $worst_view $low $high $worst_port]
  }
}
if {$optimistic} {
  note "FAIL $optimistic port checks where the view reads more than $tolerance ps above flat timing"
} else {
  note "PASS the view reads no port more than $tolerance ps above flat timing"
}
close $summary
exit [expr {$optimistic ? 1 : 0}]
