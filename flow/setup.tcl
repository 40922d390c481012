# Session setup
set build $::env(BUILD_DIR)
set ::flow_start [clock seconds]
set_thread_count $::env(NUM_CORES)

# Read the slow and fast corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message PPL 70
define_corners SS FF
foreach lib $::env(SS_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner FF $lib
}

# Read a stage's database, or the kit's LEFs for the first stage
proc read_stage {name} {
  if {$name eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  } else {
    read_db $::env(BUILD_DIR)/$name.odb
  }
}

# Apply wire parasitics, the repairs' fanout limit and the cells that they
# must not use
proc set_parasitics_and_dont_use {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5

  # Give the M8 and M9 straps the extraction rules' resistance, because the
  # platform leaves them at zero and the grid analysis then stops (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

  # Limit fanout in the flow only, so that repair_design builds buffer trees.
  # Without a limit it strung the window enables of an aligner (1,024 loads)
  # on one chain of 30 buffers, 1.3 ns long.
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  foreach pattern $::env(DONT_USE_PLACE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Repair hold with the platform's hold cells, which give about twice the
# delay per area of the smallest buffer at FF. The platform bars them with
# every *xp* cell, so they are freed for this repair alone. They take about
# 80 ps at SS, so a path with less setup slack than that is left to a second
# repair with the plain buffers.
proc repair_hold {args} {
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
  repair_timing -hold {*}$args
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id msg} {
    if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
      error "constraint matches nothing: $msg"
    }
    ::sta::sta_warn_quiet $id $msg
  }
  set code [catch {uplevel #0 [list source $sdc]} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$code} {
    error "reading $sdc: $result"
  }
  puts "flow: read $sdc"
}

# Stop on any endpoint that the constraints leave untimed
proc check_constrained {stage} {
  set file $::env(BUILD_DIR)/reports/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set report [string trim [read [set channel [open $file]]]]
  close $channel
  if {$report ne ""} {
    puts $report
    write_db $::env(BUILD_DIR)/$stage.failed.odb
    error "$stage: check_setup found problems, see $file and $stage.failed.odb"
  }
  puts "flow: $stage: every endpoint constrained"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      error "$stage: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    foreach value $corners {
      if {$value % $grid != 0} {
        error "$stage: macro $name is off the manufacturing grid"
      }
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "$stage: macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  puts "flow: $stage: [expr {[llength $boxes] / 2}] macros legal"
}

# Stop on any instance whose supply pins are not on the grid's nets
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
        }
      }
    }
  }
  if {$open} {
    error "$stage: $open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      error "$stage: supply net $net is missing"
    }
  }
  puts "flow: $stage: every supply pin connected"
}

# Write the stage's database and its timing summary
proc write_stage {name} {
  set build $::env(BUILD_DIR)
  write_db $build/$name.odb
  puts "flow: wrote $build/$name.odb"
}

proc report_stage {name} {
  set file $::env(BUILD_DIR)/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set elapsed [expr {[clock seconds] - $::flow_start}]
  if {$setup > 1.0} {
    puts "flow: $name: no timed paths, $elapsed s"
    return
  }
  puts "flow: $name: WNS [sta::format_time $setup 1] ps, TNS [sta::format_time $tns 1] ps,\
    hold [sta::format_time $hold 1] ps, $elapsed s"

  # Print each corner on its own line
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts "flow: $name: $corner WNS [sta::format_time [sta::worst_slack_scene $scene max] 1] ps,\
      TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] ps,\
      hold WNS [sta::format_time [sta::worst_slack_scene $scene min] 1] ps,\
      hold TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1] ps"
  }
}

# List the registers that launch from an input port or capture for an output
# port, scan ports aside
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set names [get_full_name $inst] 1
  }
  return $names
}

# Report each clock's mean insertion and spread at each corner, the spread of
# the port registers around the mean, and the worst slew at a clock pin
proc report_clock_tree {name} {
  if {![info exists ::port_register_names]} {
    set ::port_register_names [port_registers]
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set file [open $::env(BUILD_DIR)/reports/$name.clock.rpt w]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      set port [dict exists $::port_register_names [get_full_name [$pin instance]]]
      dict for {corner time} $corners {
        dict lappend times $corner [list $time $port [get_full_name $pin]]
      }
    }
    dict for {corner values} $times {
      set all [lmap value $values {lindex $value 0}]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set offsets [lmap value $values {expr {[lindex $value 1] ? abs([lindex $value 0] - $mean) : 0.0}}]
      set ports [llength [lsearch -all -index 1 $values 1]]
      set worst [lindex [lsort -real -decreasing -index 0 [lmap value $values offset $offsets {list $offset [lindex $value 2]}]] 0]
      set line [format "flow: %s: %s %s insertion mean %.1f ps, min %.1f, max %.1f over %d registers;\
        %d port registers within %.1f ps of the mean (%s)" $name $clock $corner [expr {$mean * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}] [llength $all] \
        $ports [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1]]
      puts $line
      puts $file $line
      foreach value $values offset $offsets {
        if {$offset > 40e-12} {
          puts $file [format "  %s %s %.1f ps off the mean" $corner [lindex $value 2] [expr {$offset * 1e12}]]
        }
      }
    }
  }
  close $file

  # Worst slew at any register or macro clock pin, over the loaded corners
  set worst 0.0
  set where ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "flow: %s: worst clock pin slew %.1f ps at %s" $name $worst $where]
}
