# gatesyn script; make passes the design through the environment (tools/tools.mk)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty -cache $::env(SYNTH_CACHE) $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# a higher price on leaky twins holds SLVT to the paths that need it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers keep their names and polarity, so the rtl check and eqcheck can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
set handle [open $::env(SYNTH_FILELIST)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $handle

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $sources

# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant in one mode
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the revision fields' tie cells stay, the unused one of each pair too, and their
# outputs are not propagated as constants, so a metal change can set either value
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
