# Scan clock reach in shift
source scripts/checks/session.tcl
checks::start shift_clocks

set corner [checks::env CHECK_CORNER]
checks::read_design $corner
checks::read_mode shift
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  source $::env(CHECK_EXTRA_SDC)
  puts "shift_clocks: read $::env(CHECK_EXTRA_SDC)"
}
checks::load_parasitics

# Collect the scan flops and the lockup latches
set flops {}
foreach cell [get_cells -quiet * -filter "ref_name =~ SDFH*"] {
  lappend flops [get_full_name $cell]
}
set latches {}
foreach cell [get_cells -quiet * -filter "ref_name =~ DLL*"] {
  lappend latches [get_full_name $cell]
}
if {![llength $flops]} {
  checks::fail "no scan flop (SDFH*) in the database"
}
puts "shift_clocks: [llength $flops] scan flops and [llength $latches] lockup latches"

# Registers that scan_clk reaches
set clocked [dict create]
foreach cell [all_registers -clock [get_clocks scan_clk] -cells] {
  dict set clocked [get_full_name $cell] 1
}

# Read hold and setup slack at the scan input of every flop and the data
# input of every latch. all_registers counts a register behind a clock gate
# even where the gate passes no edge, so an untimed input (INF) is what shows
# a register that the shift clock does not reach.
set unclocked {}
set untimed {}
set worst_hold INF
set worst_setup INF
foreach name [concat $flops $latches] {
  if {![dict exists $clocked $name]} {
    lappend unclocked $name
    continue
  }
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == [expr {$name in $latches ? "D" : "SI"}]"]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $hold] || ![string is double -strict $setup]
      || abs($hold) > 1e20 || abs($setup) > 1e20} {
    lappend untimed $name
    continue
  }
  if {$worst_hold eq "INF" || $hold < $worst_hold} {
    set worst_hold $hold
  }
  if {$worst_setup eq "INF" || $setup < $worst_setup} {
    set worst_setup $setup
  }
}

set total [expr {[llength $flops] + [llength $latches]}]
set reached [expr {$total - [llength $unclocked]}]
puts "shift_clocks: scan_clk reaches $reached of $total registers at $corner"
puts "shift_clocks: shift inputs timed for setup and hold: [expr {$reached - [llength $untimed]}] of $total,\
  worst hold $worst_hold ps, worst setup $worst_setup ps"
if {[llength $unclocked]} {
  checks::fail "[llength $unclocked] registers get no scan_clk in shift, such as [lrange $unclocked 0 2]"
}
if {[llength $untimed]} {
  checks::fail "[llength $untimed] shift inputs have no timed path, such as [lrange $untimed 0 2]"
}
puts "SHIFT CLOCKS PASS"
