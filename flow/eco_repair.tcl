# Timing repair on the routed layout

# Repair setup misses (kinds holds setup) and hold misses under the margin
# (kinds holds hold) on the routed layout, then route only what changed.
# Every cell stays locked except the new buffers and the resized cells, and
# their nets are routed again. Pin swaps, cloning and buffer removal are
# left out, since they change nets that the incremental route would not
# know of. Returns the number of cells added or resized.
proc repair_routed {stage kinds} {
  set build $::env(BUILD_DIR)
  set block [ord::get_db_block]
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set setup [expr {"setup" in $kinds && [sta::worst_slack_cmd max] < 0}]
  set hold [expr {"hold" in $kinds && [sta::worst_slack_cmd min] < $hold_margin * 1e-12}]
  if {!$setup && !$hold} {
    puts "$stage: no repair needed"
    return 0
  }

  # Lock the placed cells
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  if {$setup} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80 \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if {$hold} {
    repair_hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 2
  }

  # Let the new and resized cells move, and only them
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 0]
    }
  }

  # Route the changed cells' nets again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
  puts "$stage: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  check_supplies $stage
  return [llength $changed]
}

# Extract the layout again and read it at both corners
proc extract_stage {name} {
  set build $::env(BUILD_DIR)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$name.spef
  }
}
