# Clock insertion match at the slow corner
source scripts/checks/session.tcl
checks::start clock_insertion

set limit_ps 30.0
checks::read_design SS
checks::read_mode func
checks::load_parasitics

# Measure the mean latency of each tree's registers, macros and clock gates aside
set means {}
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins corners
  if {![dict size $corners]} {
    checks::fail "$clock reaches no register with a propagated clock"
  }
  set latencies {}
  dict for {pin by_corner} $pins {
    lappend latencies [dict get $by_corner [lindex [dict keys $by_corner] 0]]
  }
  set mean [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict set means $clock $mean
  puts [format "clock_insertion: %-4s %6d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock \
    [llength $latencies] [sta::time_sta_ui [tcl::mathfunc::min {*}$latencies]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$latencies]] $mean]
}

# Compare the two means
set difference [expr {[dict get $means aclk] - [dict get $means clk]}]
puts [format "clock_insertion: aclk minus clk %.1f ps, limit %.0f ps" $difference $limit_ps]
if {abs($difference) > $limit_ps} {
  checks::fail "the aclk tree's mean insertion is [format %.1f $difference] ps from the clk tree's"
}
puts "CLOCK INSERTION PASS"
