# Timing ECO on the routed layout
source flow/setup.tcl
read_stage 10_final
set_parasitics_and_dont_use
set ::clock_tree_built 1
# Read the extracted wires before the constraints, as sign-off does: the
# constraints place the port budgets at the register nearest the mean clock
# arrival, and picked before the SPEF, with estimated wires, that register
# was 16 ps early at SS, so the flow read input paths that much better than
# sign-off
foreach corner {SS FF} {
  read_spef -corner $corner $build/10_final.spef
}
read_constraints $::env(SDC_FUNC)
report_stage 11_eco_start

# Swap cells to the SLVT flavour of the same size only. It has the same
# footprint and pins, so no cell moves and no wire changes. An incremental
# route of the 3,945 nets that resizing and legalizing touched had not
# finished after 27 minutes.
set swapped [dict create]
proc swap_to_slvt {cell} {
  upvar swapped swapped
  set name [get_full_name $cell]
  if {[dict exists $swapped $name]} {
    return 0
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return 0
  }
  set target [get_lib_cells -quiet */${stem}SL]
  if {![llength $target]} {
    return 0
  }
  replace_cell $cell [lindex $target 0]
  dict set swapped $name $master
  return 1
}

# Swap the cells of every setup path under the margin, worst first. The
# slack command gives seconds, the path search takes ps.
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set round 1} {$round <= 8} {incr round} {
  if {[sta::worst_slack_cmd max] >= $margin} {
    break
  }
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
      }
      incr count [swap_to_slvt [get_cells -of_objects $pin]]
    }
  }
  puts "eco: setup round $round, $count cells to SLVT, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {!$count} {
    break
  }
}

# Swap the drivers of pins over the slew limit, data and clock alike; pin
# slews read in ps. A weak driver's own output can read over the limit
# while its load reads under it (a hold buffer on an SRAM data pin read
# 335 ps at its output and 252 ps at the SRAM), so outputs are checked too.
set count 0
foreach pin [concat [get_pins -hierarchical -filter "direction==input"] [get_pins -hierarchical -filter "direction==output"]] {
  set limit [expr {[sta::is_clock $pin] ? $::env(ECO_CLOCK_SLEW) : $::env(ECO_DATA_SLEW)}]
  if {[get_property $pin slew_max] <= $limit} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $driver]} {
    incr count [swap_to_slvt [get_cells -of_objects $driver]]
  }
}
puts "eco: $count slew drivers to SLVT"
puts "eco: [dict size $swapped] cells swapped in all"
report_stage 11_eco_swapped

# Trim how far the aclk tree runs ahead of clk at SS by swapping its delay
# buffers to SLVT, one at a time. The scan clock reaches the aclk mux later
# than the core mux, so in shift the aclk registers sit about 37 ps later
# against the core registers than in the functional mode. An advance of
# ACLK_ECO_ADVANCE in the functional mode puts them about as far on the
# other side in shift, and the placement estimates of the tree stage set it
# only to a delay buffer's step.
proc tree_advance {} {
  set means {}
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins corners
    dict set means $clock [expr {[dict get $corners SS] * 1e12}]
  }
  return [expr {[dict get $means clk] - [dict get $means aclk]}]
}
set advance [tree_advance]
set trims 0
set names [lsort -dictionary [lmap cell [get_cells aclk_delay_*] {get_full_name $cell}]]
foreach buffer $names {
  if {$advance >= $::env(ACLK_ECO_ADVANCE)} {
    break
  }
  incr trims [swap_to_slvt [get_cells $buffer]]
  set advance [tree_advance]
}
puts [format "eco: %d aclk delay buffers to SLVT, clk minus aclk at SS %.1f ps" $trims $advance]

# Repair what the swaps left, with routed buffers and resized cells
source flow/eco_repair.tcl
repair_routed 11_eco_repair {setup hold}

write_def $build/11_eco.def
write_stage 11_eco

# Time the changed layout, extracted again, at both corners
extract_stage 11_eco
check_constrained eco
report_clock_tree 11_eco
report_stage 11_eco
