# Hold repair on the routed layout

# Insert hold buffers where the routed layout misses the margin, with every
# other cell locked, then route only the nets whose pins changed. Returns the
# number of buffers inserted.
proc repair_routed_hold {stage} {
  set build $::env(BUILD_DIR)
  set block [ord::get_db_block]
  set margin $::env(ECO_HOLD_MARGIN)
  if {[sta::worst_slack_cmd min] >= $margin * 1e-12} {
    puts "$stage: hold at or above $margin ps, no hold repair"
    return 0
  }

  # Lock the placed cells, so that only the new buffers move
  set before [dict create]
  remove_fillers
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_utilization 80 -max_buffer_percent 2
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [dict get $before $name]
    }
  }

  # Route the nets of the new buffers again
  set nets [dict create]
  foreach inst $added {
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
  puts "$stage: [llength $added] hold buffers, [dict size $nets] nets to route again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  check_supplies $stage
  return [llength $added]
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
