# Resolved constraints of one mode and corner
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUT)
set start [clock seconds]

# Time the routed layout as sign-off does, with this corner only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Name the reference register that each port budget counts from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend references "#   [lindex [split $key ,] 0]: [get_full_name $::clock_arrival::chosen($key)]"
}

# Write the constraints, then put the title and origin on top
write_sdc -no_timestamp -digits 4 $output.body
set channel [open $output.body]
set body [read $channel]
close $channel
file delete $output.body
set channel [open $output w]
puts $channel "# Hendaye-TCD $mode mode at the $corner corner, resolved"
puts $channel "# Written from $::env(VIEWS_SDC) on the routed database $::env(VIEWS_DB) with"
puts $channel "# $::env(VIEWS_SPEF), run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)."
puts $channel "# The port budgets count from the clock arrival at these registers, which"
puts $channel "# lie nearest the mean arrival of their clock at this corner:"
puts $channel [join $references \n]
puts -nonewline $channel $body
close $channel
puts "views: $mode $corner: wrote $output, [expr {[clock seconds] - $start}] s"
