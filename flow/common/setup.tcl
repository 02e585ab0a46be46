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
foreach lib $corner_libs {
  read_liberty $lib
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

proc load_stage {} {
  read_db $::env(STAGE_IN)
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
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
