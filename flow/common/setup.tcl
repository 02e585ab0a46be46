set_thread_count $::env(THREADS)

# kit
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set corner_libs $::env(SS_LIBS)
if {[info exists ::env(CORNER_LIBS)]} {
  set corner_libs $::env(CORNER_LIBS)
}

# Hold is repaired at SS and FF together. Each corner has its own libraries and no
# generated clock, so one session with both agrees with timing one corner at a time.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

# hardened blocks
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

proc flow_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
    if {[llength [info commands hook_$name]]} {
      hook_$name
    }
  }
}

# Behind a clock tree the port budgets count from the mean arrival at the registers,
# which the constraints find only when clock_tree_built is set before they are read.
proc load_stage {} {
  read_db $::env(STAGE_IN)
  if {[info exists ::env(TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(TREE_BUILT)]} {
    set_wire_rc -clock -layer $::clock_wire_layer
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::layout_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The stage's netlist leaves out cells without logic (taps, end caps, fill), so that
# it can be proved against the RTL as it stands.
proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]
          || [string match DECAP* [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(STAGE_OUT).v
}
