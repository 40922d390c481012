# Global route
source flow/setup.tcl
read_stage 7_cts
set_parasitics_and_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Route signals on M2 to M7 and clocks from M4, under the M8 and M9 grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
pin_access
# With GRT_ALLOW_CONGESTION, a few overflowing edges are left to the
# detailed router, which has room to resolve them locally
set options {}
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend options -allow_congestion
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/8_congestion.rpt -verbose {*}$options
puts "global route: routed, [expr {[clock seconds] - $::flow_start}] s"
estimate_parasitics -global_routing
report_stage 8_1_routed

# Repair slew and timing against the routed wires where they fail, then
# legalize and route the changed nets again. The repairs run outside the
# incremental route, which stopped with GRT-0229 when they ran inside it.
# Hold is repaired to the full margin here, and the tree stage left it at
# zero, so the repair runs whenever hold is under the margin.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < $::env(HOLD_MARGIN) * 1e-12} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) -max_utilization 80
  repair_hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80 -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_stage 8_2_repaired
}

check_constrained global_route
report_clock_tree 8_1_global_route
report_stage 8_1_global_route
write_stage 8_1_global_route
