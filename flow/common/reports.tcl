set reports $::env(STAGE_OUT)
report_design_area > $reports.area.txt
report_cell_usage > $reports.cells.txt
report_worst_slack -max -digits 1 > $reports.timing.txt
report_tns -digits 1 >> $reports.timing.txt
report_worst_slack -min -digits 1 >> $reports.timing.txt
report_tns -min -digits 1 >> $reports.timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $reports.timing.txt

# electrical checks
# The timer leaves out slew, capacitance and fanout on nets that case analysis holds
# constant, and sign-off does not, so the constants are lifted for these checks alone
# and set again after them. The constants are read back from the written constraints.
write_sdc $reports.constants.sdc
set handle [open $reports.constants.sdc]
set constants [lsearch -all -inline -glob [split [read $handle] \n] set_case_analysis*]
close $handle
file delete $reports.constants.sdc
foreach line $constants {
  if {![regexp {^set_case_analysis\s+(0|1|zero|one|rise|rising|fall|falling)\s+(\[.*\])$} $line -> value objects]} {
    error "reports: constant not understood: $line"
  }
  unset_case_analysis [subst $objects]
}
puts "reports: [llength $constants] constants lifted for the electrical checks"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.timing.txt
foreach line $constants {
  eval $line
}
check_setup -verbose > $reports.check_setup.txt
