# Power grid
source flow/setup.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, the M8 and M9 mesh, and M7 straps that carry the via
# stacks from the mesh down to the rails. Each net's M9 straps stand at least
# three under every bump pad.
set pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M7 M8 M9} {
  set width $::env(${layer}_WIDTH)
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4 - $width / 2}]
}
add_pdn_connect -grid core -layers {M1 M2}
# Space the stacks' M6 to M7 cuts, because the kit's default arrays break the
# deck's cut spacing. Keep each stack to a few cut columns: a full-width
# stack put a 0.5 um bar across M3 at every rail crossing, and the last M3
# spacing markers of detailed routing sat at those bars, where the router
# outgrew the machine's memory.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns $::env(STACK_CUT_COLUMNS)
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts, which the GDS writer otherwise merges into illegal wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each macro's M4 supply pins with M5 and M6, which the core's M7
# straps cross. The straps stay clear of the pin edge.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
if {[llength $macro_names]} {
  define_pdn_grid -name macros -macro -cells [lsort -unique $macro_names] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  foreach {layer pitch} {M5 2.4 M6 4.8} {
    set width $::env(MACRO_${layer}_WIDTH)
    add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch \
      -spacing [expr {$pitch / 2 - $width}] -offset 1.2
  }
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  # Space the M6 to M7 cuts, as for the stacks
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_supplies pdn

# List the feed points for sign-off: for each C4 bump, points on its net's
# M9 straps under the 16 um pad, every 4 um along each strap. Bumps stand on
# a 50 um pitch from (20, 20) um, VDD where column plus row is even.
set die [$block getDieArea]
set pad [expr {8.0 * $dbu}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {20 + 50 * $column + 8 <= [$die xMax] / $dbu} {incr column} {
  for {set row 0} {20 + 50 * $row + 8 <= [$die yMax] / $dbu} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {(20 + 50 * $column) * $dbu}]
    set y [expr {(20 + 50 * $row) * $dbu}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($centre - $x) > $pad - [$box getDX] / 2} {
          continue
        }
        for {set offset -6.0} {$offset <= 6.0} {set offset [expr {$offset + 4.0}]} {
          set point_y [expr {$y + $offset * $dbu}]
          if {$point_y >= [$box yMin] && $point_y <= [$box yMax]} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$point_y / double($dbu)}]]
            set found 1
          }
        }
      }
    }
    if {!$found} {
      error "pdn: no $net M9 strap under the bump at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    dict incr bumps $net
  }
}
set out [open $build/power_sources.toml w]
puts $out "# Feed points under the C4 bump pads, written by the power grid step"
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
  puts $out "$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $out
puts "pdn: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps,\
  [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points in $build/power_sources.toml"
write_stage 3_pdn
