# Hold repair in scan shift
source flow/setup.tcl
read_stage 7_1_cts
set_parasitics_and_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
estimate_parasitics -placement
report_stage 7_2_shift_before

# Mend slew and capacitance on the scan enable, which the functional
# repairs skip because it is held constant there
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement

# Repair hold on the chains, then legalize the new buffers
repair_hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
check_supplies cts_shift

estimate_parasitics -placement
report_stage 7_cts_shift
write_stage 7_cts
