set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# Each DFFHQN or DFFLQN takes its scan twin, SDFH or SDFL of the same drive and
# threshold, under its own name. Both store the inverse of D on QN, so the logic
# around them is unchanged. SI takes the flop's own QN until the chains are
# stitched after placement, so each QN already carries the load of its chain.
# Synchronizer stages stay plain flops, since a scan path would bypass the crossing
# they protect.
set db [ord::get_db]
set block [ord::get_db_block]

# SE takes the port scan_en, or the block's setup variable scan_enable_net where it
# has one. The top's scan enable comes from its controller on a net that synthesis
# names freely, so the variable may also give a pin on that net as INSTANCE/PIN.
set scan_enable [[$block findBTerm scan_en] getNet]
if {[info exists scan_enable_net]} {
  set scan_enable [$block findNet $scan_enable_net]
  if {$scan_enable eq "NULL" && [regexp {^(.+)/([^/]+)$} $scan_enable_net -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set scan_enable [[$inst findITerm $pin_name] getNet]
    }
  }
}
if {$scan_enable eq "NULL"} {
  error "scan: no scan enable net"
}

proc kept_plain {name} {
  foreach pattern $::scan_plain_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set plain 0
set untwinned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[kept_plain [$inst getName]]} {
    incr plain
    continue
  }
  set scan_master NULL
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  }
  if {$scan_master eq "NULL"} {
    lappend untwinned [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [lindex $nets 2]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
global_connect

# a flop without a scan twin (such as a reset synchronizer's DFFASRHQN) must be
# listed in scan_plain_flops, or the chains would silently miss it
puts "scan: $swapped flops swapped, $plain flops kept plain"
if {[llength $untwinned]} {
  error "scan: [llength $untwinned] flops have no scan twin and are not listed as plain: [lrange $untwinned 0 4]"
}

flow_hook scan
save_stage
