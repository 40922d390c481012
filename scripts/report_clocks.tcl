# Clock-pin slew and skew of the final layout

# One corner and one mode a session, with only that corner's libraries
# loaded. Appends one row per clock to the CSV file in CLOCKS_OUT.
set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
source scripts/clock_session.tcl

# Worst slew at any register or macro clock pin
set worst 0.0
set where ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set where [get_full_name $pin]
  }
}

# Insertion of each clock at its register clock pins
set out [open $::env(CLOCKS_OUT) a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals $name]} {
      foreach {scene time} [dict get $arrivals $name] {
        lappend times [expr {$time * 1e12}]
      }
    }
  }
  if {![llength $times]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $mode $corner $name [llength $times] \
    $mean $low $high [expr {$high - $low}] $worst $where]
  puts $out $line
  puts "clocks: $line"
}
close $out
