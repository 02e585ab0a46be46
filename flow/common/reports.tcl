set reports $::env(STAGE_OUT)
report_design_area > $reports.area.txt
report_cell_usage > $reports.cells.txt
report_worst_slack -max -digits 1 > $reports.timing.txt
report_tns -digits 1 >> $reports.timing.txt
report_worst_slack -min -digits 1 >> $reports.timing.txt
report_tns -min -digits 1 >> $reports.timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $reports.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.timing.txt
check_setup -verbose > $reports.check_setup.txt
