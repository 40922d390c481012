# Electrical and timing repair
source flow/setup.tcl
read_stage 4_global_place
set_parasitics_and_dont_use
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# Buffer every port, and by hand the scan controls, which are under case
# analysis and so skipped by buffer_ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
foreach port {scan_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Mend slew, capacitance and fanout. Free the scan controls meanwhile,
# because repair_design skips a net held constant, and the scan enable
# reaches every flop and clock gate.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
report_stage 5_repair_design
write_stage 5_repair_design

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80
estimate_parasitics -placement
check_constrained repair
report_stage 5_repair
write_stage 5_repair
