# Timing model of one mode and corner
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set start [clock seconds]

# Read this corner's cells only, since with several corners loaded the fast
# model gets slow clock-to-output times
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
puts "views: $mode $corner: read $::env(VIEWS_DB) and $::env(VIEWS_SPEF)"

# Read the mode's constraints without their port drivers and loads, which
# the integrator's own take the place of, and keep a record of the
# derates. write_timing_model counts an input's driving cell into each of
# its arcs, and the clock port's into every arc. An output load set once
# the SPEF is read stays in the arrival at the port but not in the driver's
# own delay, which the model takes off again, so the clock-to-output arcs
# would count the load twice.
set ::clock_tree_built 1
set derates {}
foreach command {set_driving_cell set_load set_timing_derate} {
  rename $command ${command}_kept
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_kept {*}$args
}
if {[catch {source $::env(VIEWS_SDC)} message]} {
  error "views: reading $::env(VIEWS_SDC): $message"
}
set_propagated_clock [all_clocks]

# Write the model
set library hendaye_tcd_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
set raw $views/$library.raw.lib
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $raw
puts "views: $mode $corner: wrote $raw, [expr {[clock seconds] - $start}] s"

# List the model's setup and hold arcs by pin, clock and check, and its
# outputs by their clock
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set arcs {}
set outputs {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (setup|hold)_(rising|falling)} $line -> check edge]} {
    if {$edge ne "rising"} {
      error "views: $pin has a $check check on the falling edge of $related, which this script does not handle"
    }
    dict set arcs $pin $related,$check 1
  }
  if {[regexp {timing_type : (\w+_edge)} $line -> type]} {
    if {$type ne "rising_edge"} {
      error "views: $pin has a $type arc, which this script does not handle"
    }
    dict set outputs $pin $related
  }
}

# Return the arrival at a port for one transition, from its paths launched
# by the given clock, the latest for max and the earliest for min, in ps
proc port_arrival {port clock transition delay} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set paths [$vertex path_iterator $transition $delay]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> launch] || $launch ne $clock} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($delay eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  if {$found eq ""} {
    error "views: no $delay arrival at $port ($transition) from $clock"
  }
  return $found
}

# write_timing_model sets the derates aside, so its setup and hold values
# hold none. Measure each with the derates on, by the same sum as
# write_timing_model (data delay less capture clock latency plus the
# library's check), and put it in their place. The clock-to-output arcs
# stay without derates, because the chip's derates apply to them as to any
# cell's delay.
proc exact_check {pin transition check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths -${transition}_from [get_ports $pin] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_output_delay] || [$path_end target_clk] eq "NULL"} {
      continue
    }
    set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set data [sta::time_sta_ui $data]
    set value [expr {($check eq "setup" ? $data - $latency : $latency - $data) + [sta::time_sta_ui [$path_end margin]]}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Return the launch clock and the required time at an input for one
# transition, in ps. The time comes from the input's slack, which makes the
# timer find the required time there.
proc port_required {pin transition delay} {
  set port_pin [sta::get_port_pin [get_ports $pin]]
  set slack [get_property $port_pin slack_${delay}_$transition]
  set vertex [lindex [$port_pin vertices] 0]
  set paths [$vertex path_iterator $transition $delay]
  set clocked {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> launch]} {
      lappend clocked $launch [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $clocked] != 2} {
    error "views: $pin has [expr {[llength $clocked] / 2}] clocked $delay paths ($transition), not one"
  }
  lassign $clocked launch arrival
  return [list $launch [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]]
}

# Sweep every path once, then take each value from the required time at the
# input. Inputs with the same launch and capture clock share one capture
# edge, so the value is that edge's offset less the input's required time
# for setup, and the other way round for hold. Find each offset by exact
# path searches on up to three inputs, which must agree to within the
# rounding of the timer's single-precision times.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set offsets {}
set checks {}
dict for {pin keys} $arcs {
  foreach key [dict keys $keys] {
    lassign [split $key ,] related check
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach transition {rise fall} {
      lassign [port_required $pin $transition $delay] launch required
      set group $launch,$key
      if {![dict exists $offsets $group] || [llength [dict get $offsets $group]] < 3} {
        set exact [exact_check $pin $transition $check]
        dict lappend offsets $group [expr {$check eq "setup" ? $exact + $required : $required - $exact}]
      }
      dict set checks [list $pin $key $transition] [list $group $required]
    }
  }
}
dict for {group values} $offsets {
  foreach value $values {
    if {abs($value - [lindex $values 0]) > 0.01} {
      error "views: the $group offsets of three inputs differ, [join $values { and }] ps"
    }
  }
}
dict for {key entry} $checks {
  lassign $entry group required
  set offset [lindex [dict get $offsets $group] 0]
  set check [lindex [split [lindex $key 1] ,] 1]
  dict set checks $key [expr {$check eq "setup" ? $offset - $required : $required - $offset}]
}
puts "views: $mode $corner: [dict size $checks] check values with derates, [expr {[clock seconds] - $start}] s"

# The model holds the latest clock-to-output time of each output only,
# which would make hold at the chip's capturing registers look better than
# it is. Take the derates off and measure each output's latest and
# earliest arrival, by which its table moves in the early model.
set_timing_derate_kept -early -cell_delay 1.0
set_timing_derate_kept -late -cell_delay 1.0
set_timing_derate_kept -early -net_delay 1.0
set_timing_derate_kept -late -net_delay 1.0
foreach arguments $derates {
  if {[llength $arguments] > 3} {
    set_timing_derate_kept {*}[lrange $arguments 0 end-2] 1.0 [lindex $arguments end]
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set spreads {}
dict for {pin clock} $outputs {
  foreach transition {rise fall} {
    dict set spreads $pin $transition [expr {[port_arrival $pin $clock $transition min] \
      - [port_arrival $pin $clock $transition max]}]
  }
}
puts "views: $mode $corner: [dict size $spreads] outputs measured, [expr {[clock seconds] - $start}] s"

# Write the model twice: the late one as write_timing_model gave it, for
# setup, and the early one, for hold
proc write_model {file side} {
  set output {}
  set pin ""
  set type ""
  foreach line $::lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(cell|rise|fall)_(rise|fall|constraint|transition)} $line -> table transition
    if {$side eq "early" && [regexp {^(\s*library \()(\w+)(\) \{)$} $line -> head name tail]} {
      set line $head${name}_early$tail
    }
    if {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      if {[regexp {^(setup|hold)_} $type -> check]} {
        set key [list $pin $related,$check [expr {$table eq "rise" ? "rise" : "fall"}]]
        if {![dict exists $::checks $key]} {
          error "views: no derated $check value for $pin against $related"
        }
        set line $head[format %.5f [dict get $::checks $key]]$tail
      } elseif {$side eq "early" && $type eq "rising_edge" && $table eq "cell"} {
        set shift [dict get $::spreads $pin $transition]
        set shifted {}
        foreach value [split $values ,] {
          lappend shifted [format %.5f [expr {$value + $shift}]]
        }
        set line $head[join $shifted ,]$tail
      }
    }
    lappend output $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output \n]
  close $channel
}
write_model $views/$library.lib late
write_model $views/${library}_early.lib early
file delete $raw
puts "views: $mode $corner: wrote $views/$library.lib and ${library}_early.lib, [expr {[clock seconds] - $start}] s"
