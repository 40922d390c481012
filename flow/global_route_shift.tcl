# Hold repair in scan shift on the global route
source flow/setup.tcl
read_stage 8_1_global_route
set_parasitics_and_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
if {![grt::have_routes]} {
  error "global route: the database holds no global route"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
estimate_parasitics -global_routing
report_stage 8_3_shift_routed

# Repair shift hold to the margin, then legalize and route the changed nets
# again. The scan ports' paths to the first flops have long wires, so their
# estimate at the tree stage is far from the routed figure.
if {[sta::worst_slack_cmd min] < $::env(HOLD_MARGIN) * 1e-12} {
  repair_hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80 -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/8_congestion_shift.rpt
  estimate_parasitics -global_routing
  report_stage 8_4_shift_repaired
}

# Check and repair antennas where the technology LEF gives antenna rules.
# The ASAP7 LEF gives none, and the check then only costs time.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rules
  }
}
if {!$rules} {
  puts "global route: no antenna rules in the technology LEF, no antenna repair"
} elseif {[check_antennas -report_file $build/reports/8_antenna.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas -report_file $build/reports/8_antenna_repaired.rpt
}

check_placement -verbose
global_connect
check_supplies global_route
report_stage 8_global_route
write_guides $build/8_global_route.guide
write_stage 8_global_route

# Write the routing usage of every tile for the congestion map
set congestion_file $build/8_global_route.usage
source scripts/congestion_map.tcl
