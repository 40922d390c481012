# Hendaye-TCD scan shift mode

# Shift clock, 200 MHz
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select scan_clk at both clock muxes
set_case_analysis 1 [get_ports scan_mode]
# Leave scan_en free. It is the test enable of both clock gates, and OpenSTA
# passes no clock edge through a gate whose test enable is held constant, so
# holding it at 1 would leave every register behind the gates without a
# clock. Free, it times the shift paths (scan input) and the capture paths
# (data input) of every scan flop at scan_clk, and scan_en itself as an input.

# Derate every cell and net by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because they have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Every port, 40% of the shift period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 2000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
