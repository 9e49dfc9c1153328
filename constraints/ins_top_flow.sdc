# ins_top, constraints of the physical flow
# The functional mode with scan_en left free, so that the shift paths are repaired for hold
# at the functional periods.
source $::env(FLOW_ROOT)/constraints/ins_top_func.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$lane_clock -max 909 [get_ports scan_en]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_en]
