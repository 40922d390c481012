# Clock tree
source flow/setup.tcl
read_stage 6_place
set_parasitics_and_dont_use
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# Build the tree for slew at the slow corner, with room under the sign-off
# limit at the typical corner. The limit stays in the flow, not in the SDC.
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]

# Take the SRAM clock pins off their nets, so that the tree builder puts no
# macro tree beside the register tree. Each pin is later hung on the leaf net
# of the nearest register of its clock net.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set distance 1e30
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [[$other getInst] getLocation] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      error "cts: no register on [$net getName] beside [$inst getName]"
    }
    lappend macro_pins $iterm $nearest
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_pins] / 2}] SRAM clock pins taken off the tree"

# Build both trees from their clock muxes, balancing the gated branches of
# the lanes and the cache against the free-running registers
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none
puts "cts: trees built, [expr {[clock seconds] - $::flow_start}] s"

# Give each SRAM a clock buffer of its own beside its clock pins. A pin
# loads 25 fF and lies up to 70 um from the registers of its clock net, so
# hung on a leaf net it slowed that leaf's clock pins past the slew limit.
# The buffer takes its input SRAM_CLOCK_LEVELS tree levels above the
# nearest register. Clocked 20 to 30 ps after its registers, as it was on a
# leaf, the SRAM needed about four hold buffers at each input for its 50 ps
# hold time, and its read paths had the least setup slack of the vertex
# store, while the paths into it had 84 ps or more to spare.
set dbu [$block getDbUnitsPerMicron]
set sram_pins [dict create]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach {iterm register} $macro_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm $register
}
set index 0
dict for {name pairs} $sram_pins {
  lassign $pairs first register
  set feed [$register getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver ""
    foreach other [$feed getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [lsearch $::env(CTS_SIZES) [[$driver getMaster] getName]] < 0} {
      break
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
  }

  # Place the buffer SRAM_CLOCK_OFFSET out from the nearest edge whose way
  # out is clear of other macros, so that the pins' load stays on a short
  # wire. Two such buffers placed at the pins, on the rows beside a
  # vertex-store macro's corner where the rails end at the macro, read
  # 18.1 mV of VSS drop against 16.8 mV allowed, and one placed at the tree
  # buffer that feeds it left a cache macro's clock pin at 239 ps of slew.
  set pins {}
  foreach {iterm register} $pairs {
    $iterm connect $feed
    lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
  }
  lassign [$first getAvgXY] found x y
  set box [[$first getInst] getBBox]
  set offset [expr {$::env(SRAM_CLOCK_OFFSET) * $dbu}]
  set edges [list [expr {$x - [$box xMin]}] [expr {-$offset}] 0 \
    [expr {[$box xMax] - $x}] $offset 0 \
    [expr {$y - [$box yMin]}] 0 [expr {-$offset}] \
    [expr {[$box yMax] - $y}] 0 $offset]
  foreach {distance dx dy} [lsort -real -index 0 -stride 3 $edges] {
    set clear 1
    foreach macro $macros {
      set other [$macro getBBox]
      if {$x + $dx > [$other xMin] - $dbu && $x + $dx < [$other xMax] + $dbu &&
          $y + $dy > [$other yMin] - $dbu && $y + $dy < [$other yMax] + $dbu} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
  }
  insert_buffer -load_pins $pins -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -location [list [expr {double($x + $dx) / $dbu}] [expr {double($y + $dy) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
  puts "cts: $name clocked by sram_clock_buffer_$index from [$feed getName]"
  incr index
}

# Legalize the tree buffers, then time with propagated clocks
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 7_cts_built

# Upsize the tree buffers that drive a clock pin over the slew limit at the
# slow corner, with their drivers where their own input is slow too
proc repair_clock_slew {limit sizes} {
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      while {[llength $driver]} {
        set cell [get_cells -of_objects $driver]
        set index [lsearch $sizes [get_property $cell ref_name]]
        if {$index < 0} {
          break
        }
        dict set drivers [get_full_name $cell] $index
        set input [get_pins -of_objects $cell -filter "direction==input"]
        if {[get_property $input slew_max] <= $limit} {
          break
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      }
    }
    if {![dict size $drivers]} {
      break
    }
    set resized 0
    dict for {name index} $drivers {
      if {$index + 1 < [llength $sizes]} {
        replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
        incr resized
      }
    }
    estimate_parasitics -placement
    puts "cts: slew round $round, $resized of [dict size $drivers] tree buffers upsized"
    if {!$resized} {
      break
    }
  }
}
repair_clock_slew $::env(CLOCK_SLEW) $::env(CTS_SIZES)

# Latest arrival at SS of the clock pins on each leaf net, registers and
# SRAMs alike, in ps, with the pins, by the net's driver
proc leaf_arrivals {clock} {
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![dict exists $times $clock SS] || ![llength $driver]} {
      continue
    }
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [list [expr {[dict get $times $clock SS] * 1e12}] $pin]
  }
  return [dict map {leaf pins} $leaves {
    list [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]] [lmap pin $pins {lindex $pin 1}]
  }]
}

# Add delay in front of each leaf of the core tree that would arrive, routed,
# more than LEAF_WINDOW ps before the latest leaf at SS. The tree builder
# balances the gated branches of the cache and the lane against the free
# registers only coarsely, and the SRAMs' own buffers hang at fixed levels.
# A leaf net that also feeds tree buffers gets its delay on its clock pins
# alone. Placement estimates read the routed tree's arrivals as LEAF_SCALE
# times theirs plus a constant, while the delay cells keep their delay, so
# each leaf is judged and padded on its routed equivalent: the scaled
# estimate plus the unscaled share of the delay already added in front of it.
# A leaf counts at its latest pin, so that a lockup latch, which reads about
# 20 ps after the registers on its leaf, stays inside the window.
set delay_cells [list {BUFx2_ASAP7_75t_L} 18 {BUFx4_ASAP7_75t_L} 25 \
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} 36 {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} 43 \
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L} 50 {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L} 75]
set scale $::env(LEAF_SCALE)
set padding [dict create]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set leaves [dict map {leaf value} [leaf_arrivals clk] {
    set pad [expr {[dict exists $padding $leaf] ? [dict get $padding $leaf] : 0.0}]
    lset value 0 [expr {$scale * [lindex $value 0] + (1.0 - $scale) * $pad}]
    set value
  }]
  set means [lmap {leaf value} $leaves {lindex $value 0}]
  set high [tcl::mathfunc::max {*}$means]
  set low [expr {$high - $::env(LEAF_WINDOW)}]
  set middle [expr {$high - $::env(LEAF_WINDOW) / 2.0}]
  set early [dict filter $leaves script {leaf value} {expr {[lindex $value 0] < $low}}]
  puts [format "cts: leaf round %d, %d leaves from %.1f to %.1f ps routed, %d more than %s ps early" $round \
    [dict size $leaves] [tcl::mathfunc::min {*}$means] $high [dict size $early] $::env(LEAF_WINDOW)]
  if {![dict size $early]} {
    break
  }

  # Delay each early leaf by the cells that bring it nearest the middle
  dict for {leaf value} $early {
    lassign $value arrival pins
    set gap [expr {$middle - $arrival}]

    # Bring an SRAM only into the window, since its inputs' hold repair
    # grows with every ps that its clock is later
    if {[llength [lsearch -all -not -regexp [lmap pin $pins {get_property [get_cells -of_objects $pin] ref_name}] {^fake}]] == 0} {
      set gap [expr {$low + 4.0 - $arrival}]
    }
    set choice ""
    set delay 0
    set error 1e9
    foreach {cells cell_delay} $delay_cells {
      if {abs($gap - $cell_delay) < $error} {
        set error [expr {abs($gap - $cell_delay)}]
        set choice $cells
        set delay $cell_delay
      }
    }
    set inst [$block findInst $leaf]
    set net [[$inst getFirstOutput] getNet]
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set pure 0
      }
    }
    if {$pure && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set loads [get_pins $leaf/A]
      lassign [$inst getLocation] x y
    } elseif {!$pure} {
      set loads $pins
      set choice [string map {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} $choice]
      lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    } else {
      puts "cts: leaf $leaf is driven by [[$inst getMaster] getName], left as it is"
      continue
    }

    # Each insertion goes between the loads and their net, so the cells
    # form a chain. The pins' new driver carries the leaf's delay on.
    set pad [expr {([dict exists $padding $leaf] ? [dict get $padding $leaf] : 0.0) + $delay}]
    foreach cell $choice {
      insert_buffer -load_pins $loads -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name leaf_delay_$added -net_name leaf_delay_net_$added
      incr added
    }
    dict set padding [expr {$pure ? $leaf : "leaf_delay_[expr {$added - 1}]"}] $pad
  }
  set placed [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] leaf_delay_*]]
  if {$placed != $added} {
    error "cts: $added leaf delay buffers asked for, $placed in the design"
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $added leaf delay buffers"
repair_clock_slew $::env(CLOCK_SLEW) $::env(CTS_SIZES)
set means [lmap {leaf value} [leaf_arrivals clk] {lindex $value 0}]
puts [format "cts: leaves from %.1f to %.1f ps after the slew repair, %.1f ps apart" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
report_clock_tree 7_cts_leaves

# Mean insertion of one clock's registers at one corner, in ps
proc mean_insertion {clock corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock $corner]} {
      set sum [expr {$sum + [dict get $times $clock $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count * 1e12}]
}

# Find the clock mux that a clock port feeds, through any port buffer
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "cts: $port feeds [llength $loads] pins ahead of its clock mux"
    }
    set inst [[lindex $loads 0] getInst]
    if {![[get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      return $inst
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

# Delay the aclk tree at its root until its mean insertion at SS is as close
# to the clk tree's, less ACLK_LEAD, as one buffer allows (30 ps are allowed).
# The aclk tree holds a few dozen registers, so alone it would be much
# shorter. Its delay sits in buffers beside the mux, whose timing routing
# hardly changes, while the long clk tree reads faster once extracted.
set mux [clock_mux aclk]
lassign [$mux getLocation] mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
set target [expr {[mean_insertion clk SS] - $::env(ACLK_LEAD)}]
set gap [expr {$target - [mean_insertion aclk SS]}]
set added 0
set step_delay 0.0
# Add one buffer at a time, since the first ones change the load on the mux
# and so differ in delay from the later ones
while {$gap > max(5.0, $step_delay / 2) && $added < 60} {
  incr added
  set root [[[$mux getFirstOutput] getNet] getName]
  insert_buffer -net [get_nets $root] -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name aclk_delay_$added -net_name aclk_delay_net_$added
  estimate_parasitics -placement
  set last $gap
  set gap [expr {$target - [mean_insertion aclk SS]}]
  set step_delay [expr {$last - $gap}]
  puts [format "cts: aclk delay buffer %d, %.1f ps short of the target" $added $gap]
}
puts [format "cts: aclk delayed by %d buffers, clk minus aclk insertion at SS %.1f ps" $added [expr {$gap + $::env(ACLK_LEAD)}]]
detailed_placement
estimate_parasitics -placement
report_clock_tree 7_cts_balanced

# Delay the clk port registers that the tree clocks more than
# PORT_SKEW_MARGIN before the mean over the port registers at SS. Sign-off
# holds each port register within 5% of the period (45.5 ps) of that mean,
# and one register of the release run read 45.6 ps early once routed.
proc port_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $::port_register_names [get_full_name [$pin instance]]]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock SS]} {
      dict set arrivals $pin [expr {[dict get $times $clock SS] * 1e12}]
    }
  }
  return $arrivals
}
set delayed 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [port_arrivals clk]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set leaves [dict create]
  dict for {pin arrival} $arrivals {
    if {$mean - $arrival > $::env(PORT_SKEW_MARGIN)} {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  if {![dict size $leaves]} {
    break
  }
  dict for {net pins} $leaves {
    set xs [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
    insert_buffer -load_pins $pins -buffer_cell $::env(CTS_DELAY_BUFFER) -location [list $x $y] \
      -buffer_name port_delay_$delayed -net_name port_delay_net_$delayed
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: port skew round %d, mean %.1f ps, %d leaves delayed" $round $mean [dict size $leaves]]
}
report_clock_tree 7_cts_ports

# Order the scan chains by leaf, now that the tree is final
source flow/scan_order.tcl
estimate_parasitics -placement

# Count port budgets from the mean arrival from now on
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]
estimate_parasitics -placement
report_stage 7_cts_tree

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80
estimate_parasitics -placement
report_stage 7_cts_setup
# Hold is repaired here only to zero on placement estimates, so that the
# large misses get buffers while there is room. The margin waits for the
# global route, whose estimate is close to the routed figure.
repair_hold -hold_margin $::env(HOLD_MARGIN_TREE) -max_utilization 80 -max_buffer_percent 20
puts "cts: repairs done, [expr {[clock seconds] - $::flow_start}] s"

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
check_supplies cts

estimate_parasitics -placement
check_constrained cts
report_clock_skew -digits 1 > $build/reports/7_1_cts.skew.rpt
report_cts -out_file $build/reports/7_1_cts.cts.rpt
report_clock_tree 7_1_cts
report_stage 7_1_cts
write_stage 7_1_cts
