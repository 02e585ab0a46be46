set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# Each DFFHQN or DFFLQN takes its scan twin, SDFH or SDFL of the same drive and
# threshold, under its own name. Both store the inverse of D on QN, so the logic
# around them is unchanged. SE goes to the slice's scan_en. SI takes the flop's own
# QN until the chains are stitched by placement, so each QN already carries the
# load of its chain. Synchronizer stages stay plain flops, since a scan path would
# bypass the crossing they protect.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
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
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  if {[kept_plain [$inst getName]]} {
    incr plain
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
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

set left [expr {[llength [get_cells -quiet -filter "ref_name =~ DFF*"]] - $plain}]
puts "scan: $swapped flops swapped, $plain synchronizer flops kept plain"
if {$left != 0} {
  error "scan: $left flops without a scan twin remain"
}

flow_hook scan
save_stage
