source constraints/exchange_spine.sdc

# deliberate test bug: scan_mode held low in the flow's constraints, which holds the
# internal scan enable constant, so that its tree cannot be judged
set_case_analysis 0 [get_ports scan_mode]
