# Detailed route
source flow/setup.tcl
read_stage 8_global_route
set_parasitics_and_dont_use
set ::clock_tree_built 1
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}

# Route on the global route's guides, M2 to M7, on fewer threads. At 7
# threads the router grew from 15 to 47.5 GB in its fifth optimization
# iteration, while it worked on the last M3 spacing markers at the grid's
# via stacks, and the kernel stopped it for want of memory.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/reports/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "route: routed, [expr {[clock seconds] - $::flow_start}] s"

# Count the router's remaining violations
set violations 0
if {[file exists $build/reports/9_route_drc.rpt]} {
  set channel [open $build/reports/9_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "route: $violations violations left by the router"

# Check antennas. The kit's LEF states no antenna rules.
check_antennas -report_file $build/reports/9_antenna.rpt
write_stage 9_route

# Time the routed wires, extracted, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/9_route.spef
}
# Read the constraints after the SPEF, as sign-off does, so that the port
# budgets count from the register nearest the mean arrival on the extracted
# wires (see flow/eco.tcl)
read_constraints $::env(SDC_FUNC)
report_clock_tree 9_route
report_stage 9_route
