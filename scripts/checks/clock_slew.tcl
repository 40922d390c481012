# Clock-path slew against the constraints' limit
source scripts/checks/session.tcl
checks::start clock_slew

set mode [checks::env CHECK_MODE]
set corners [checks::env CHECK_CORNERS]
set corner [lindex $corners 0]
checks::read_design $corner

# Record every clock-path limit that the constraints set
set limits {}
rename ::set_max_transition ::checks::set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    lappend ::limits [list $value $objects]
  }
  uplevel 1 [list ::checks::set_max_transition {*}$args]
}
checks::read_mode $mode
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  source $::env(CHECK_EXTRA_SDC)
  puts "clock_slew: read $::env(CHECK_EXTRA_SDC)"
}

# Pass without measuring only where no limit applies
if {![llength $limits]} {
  puts "clock_slew: N/A in $mode: constraints/$mode.sdc sets no clock-path slew limit (set_max_transition -clock_path)"
  puts "CLOCK SLEW PASS"
  exit 0
}

# Measure each corner in a session of its own, because a pin's slew property
# is the worst over every corner of a session
if {[llength $corners] > 1} {
  set failed {}
  foreach corner $corners {
    set ::env(CHECK_CORNERS) $corner
    if {[catch {exec openroad -no_init -threads 4 -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    checks::fail "clock-path slew over the limit or not measured in $mode at $failed"
  }
  puts "CLOCK SLEW PASS"
  exit 0
}
checks::load_parasitics

# Give each clock its tightest limit
set clock_limit {}
foreach entry $limits {
  lassign $entry value objects
  foreach clock $objects {
    set clock_name [get_name $clock]
    if {![dict exists $clock_limit $clock_name] || $value < [dict get $clock_limit $clock_name]} {
      dict set clock_limit $clock_name $value
    }
  }
}
puts "clock_slew: limits in $mode: $clock_limit"

# Read the slew at every pin of the clock network
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend pins [sta::get_port_pin $port]
  }
}
if {![llength $pins]} {
  checks::fail "no pin of a clock network found in $mode"
}
set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set limit ""
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $clock_limit $clock_name] && ($limit eq "" || [dict get $clock_limit $clock_name] < $limit)} {
      set limit [dict get $clock_limit $clock_name]
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "clock_slew: %s %s: %s slew %.1f ps, limit %.1f ps" $mode $corner [get_full_name $pin] $slew $limit]
    }
  }
}
puts [format "clock_slew: %s %s: %d clock pins, worst %.1f ps at %s" $mode $corner [llength $pins] $worst $worst_pin]
if {$over} {
  checks::fail "$over clock pin slews over the limit in $mode"
}
puts "CLOCK SLEW PASS"
