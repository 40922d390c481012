# Timing ECO on the routed layout
source flow/setup.tcl
read_stage 10_final
set_parasitics_and_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build/10_final.spef
}
report_stage 11_eco_start

# Note each cell's master and place, to find the nets to route again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Mend the few slew misses, then resize on the failing setup paths with the
# extracted wires, and legalize. Setup repair adds no buffers, so that only
# the repaired nets and hold buffers need new wires.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Upsize the clock buffers that drive a register clock pin over the ECO's
# slew limit at the slow corner; sign-off holds clock pins to 60 ps at the
# typical corner, and a few leaves of the cache tree missed it
source flow/clock_slew.tcl
repair_clock_slew $::env(ECO_CLOCK_SLEW) $::env(CTS_SIZES)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
detailed_placement
check_placement -verbose

# Drop the wires of every net that touches a changed, moved or new cell
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/11_eco_congestion.rpt

# Route the changed nets, then fill and check as the final stage does
detailed_route -output_drc $build/reports/11_eco_drc.rpt -verbose 1
set violations 0
if {[file exists $build/reports/11_eco_drc.rpt]} {
  set channel [open $build/reports/11_eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "eco: $violations violations left by the router"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies eco
check_macros eco

write_def $build/11_eco.def
write_stage 11_eco

# Time the changed layout, extracted, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/11_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/11_eco.spef
}
check_constrained eco
report_clock_tree 11_eco
report_stage 11_eco
