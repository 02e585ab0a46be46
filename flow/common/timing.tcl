set block_dir $::env(BLOCK_DIR)
source $block_dir/../common/setup.tcl
source $block_dir/setup.tcl
load_stage

# the stage's own estimate: extracted once routed, else from global routes or placement
if {[info exists ::env(TIMING_EXTRACTED)]} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing
} elseif {[info exists ::env(TIMING_ROUTED)] && $::env(TIMING_ROUTED)} {
  read_guides $::env(TIMING_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source $block_dir/../common/reports.tcl

# worst setup and hold path of each group at each corner
if {[info exists ::env(CORNERS)]} {
  set reports $::env(STAGE_OUT)
  file delete $reports.corners.txt
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 1 >> $reports.corners.txt
    }
  }
}
