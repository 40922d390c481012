# Routing usage per tile

# Write one line per global-route tile: its box in um, the usage of M2 to M7
# together in percent of their capacity, and the usage of its fullest layer.
# Sourced after global_route, with the output file in congestion_file.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion map: the database holds no global-route grid"
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set out [open $congestion_file w]
puts $out "# x0 y0 x1 y1 usage_pct fullest_layer_pct"
set tiles 0
set over 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set capacity 0.0
    set usage 0.0
    set fullest 0.0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $layer_capacity}]
      set usage [expr {$usage + $layer_usage}]
      if {$layer_capacity > 0} {
        set fullest [expr {max($fullest, 100.0 * $layer_usage / $layer_capacity)}]
      } elseif {$layer_usage > 0} {
        set fullest [expr {max($fullest, 200.0)}]
      }
    }
    set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    if {$fullest > 100.0} {
      incr over
    }
    puts $out [format "%.3f %.3f %.3f %.3f %.1f %.1f" \
      [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
      [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}] [expr {double([lindex $ys [expr {$j + 1}]]) / $dbu}] \
      $percent $fullest]
    incr tiles
  }
}
close $out
puts "congestion map: $tiles tiles, $over with a layer over capacity, in $congestion_file"
