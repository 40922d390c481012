# Clock-pin slew and skew of the final layout

# One corner and one mode a session, with only that corner's libraries
# loaded. Appends one row per clock to the CSV file in CLOCKS_OUT.
set build $::env(BUILD_DIR)
set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_db $build/11_eco.odb
read_spef $build/11_eco.spef
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

# Free the scan enable in shift, as the flow's shift repairs do, because
# OpenSTA passes no edge through a clock gate whose test enable is held at 1
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
sta::worst_slack_cmd max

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
