# Timing model against the flat block

proc fail {message} {
  puts "check_model: $message"
  puts "CHECK MODEL FAIL"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "missing file $path"
  }
  return $path
}

set step [env_value MODEL_STEP]
set mode [env_value MODEL_MODE]
set corner [env_value MODEL_CORNER]

# Interfaces by port name; each row also splits into its inputs and outputs
set interfaces {
  request_l1 {req_* l1_* rst_n}
  passing_bus {pass_*}
  tester {tst*}
  axi {s_axi_*}
  scan {scan_in* scan_out*}
}

# Read the corner's cells, with the kit's warnings held back where the
# tool can hold them
if {[info commands suppress_message] ne ""} {
  source [need_file [env_value PLATFORM_DIR]/liberty_suppressions.tcl]
}
foreach lib [env_value MODEL_LIBS] {
  read_liberty [need_file $lib]
}

# Return the worst slack of the paths from or to the given objects, or an
# empty string where no path is constrained
proc worst_slack {key objects delay} {
  set worst ""
  if {![llength $objects]} {
    return ""
  }
  foreach path_end [find_timing_paths $key $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Flat block: the routed database, its SPEF and the committed constraints
if {$step eq "flat"} {
  read_db [need_file [env_value CHECK_DB]]
  read_spef [need_file [env_value CHECK_SPEF]]
  # Read the constraints as the model was written, without the port
  # drivers and loads, because the wrapper's registers stand in for them
  set ::clock_tree_built 1
  foreach command {set_driving_cell set_load} {
    rename $command ${command}_kept
    proc $command {args} {}
  }
  if {[catch {source [need_file [env_value MODEL_SDC]]} message]} {
    fail "reading $::env(MODEL_SDC): $message"
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  puts "check_model: flat $mode $corner read"

  # Record the clock arrival at each reference register, early and late,
  # which the wrapper gives its own registers
  set references {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set found [::clock_arrival::edges $vertex rise $side]
      if {![dict size $found]} {
        fail "no clock arrival at the reference register [get_full_name $pin]"
      }
      dict set references $clock $side [sta::time_sta_ui [lindex [dict values $found] 0]]
    }
    puts [format "check_model: %s reference %s, arrival %.1f to %.1f ps" $clock [get_full_name $pin] \
      [dict get $references $clock min] [dict get $references $clock max]]
  }

  # Find the worst setup and hold slack on each side of each interface
  set report_file [file join [env_value MODEL_OUT] paths_flat_${mode}_$corner.rpt]
  close [open $report_file w]
  set slacks {}
  foreach {interface patterns} $::interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    foreach {side key objects} [list in -from $inputs out -to $outputs] {
      foreach delay {max min} {
        dict set slacks $interface $side $delay [worst_slack $key $objects $delay]
        if {[llength $objects]} {
          set channel [open $report_file a]
          puts $channel "== $interface $side $delay"
          close $channel
          report_checks $key $objects -path_delay $delay -format full_clock_expanded -digits 1 >> $report_file
        }
      }
    }
  }
  set channel [open [env_value MODEL_FLAT] w]
  puts $channel [list mode $mode corner $corner references $references slacks $slacks]
  close $channel
  puts "check_model: wrote [env_value MODEL_FLAT]"
  exit 0
}

if {$step ne "model"} {
  fail "MODEL_STEP must be flat or model, not $step"
}

# Model in a wrapper. Read the flat figures of this mode and corner first.
set channel [open [need_file [env_value MODEL_FLAT]]]
set flat [read $channel]
close $channel
if {[dict get $flat mode] ne $mode || [dict get $flat corner] ne $corner} {
  fail "[env_value MODEL_FLAT] holds [dict get $flat mode] at [dict get $flat corner], not $mode at $corner"
}
# The late model times setup and the early one hold
set model_lib [need_file [env_value MODEL_LIB]]
set early_lib [need_file [env_value MODEL_EARLY_LIB]]
read_liberty -max $model_lib
read_liberty -min $early_lib
set cells [get_lib_cells -quiet */hendaye_tcd]
if {[llength $cells] != 2} {
  fail "$model_lib and $early_lib do not hold one cell hendaye_tcd each"
}
set cells [lindex $cells 0]
puts "check_model: models $model_lib and $early_lib at $corner, $mode"

# Each clock pin of the late model must carry the insertion delay of its
# tree, as write_timing_model gives it
proc insertion {file clock} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $text -> body]} {
    foreach {-> type rise fall} [regexp -all -inline {timing_type : (\w+_clock_tree_path);\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body] {
      dict set found $type [list $rise $fall]
    }
  }
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $found $type]} {
      fail "$file has no $type on $clock"
    }
  }
  return $found
}

# Clocks of the mode and the port budgets of its constraints, in ps
if {$mode eq "func"} {
  set clocks {clk 909 aclk 1818}
  set budgets {
    request_l1 {clk 364}
    passing_bus {clk 455}
    tester {clk 409}
    axi {aclk 818}
    scan {clk 0}
  }
} else {
  set clocks {scan_clk 5000}
  set budgets {
    request_l1 {scan_clk 2000}
    passing_bus {scan_clk 2000}
    tester {scan_clk 2000}
    axi {scan_clk 2000}
    scan {scan_clk 2000}
  }
}

foreach clock [dict keys $clocks] {
  set found [insertion $model_lib $clock]
  puts [format "check_model: %s insertion in the model %.1f to %.1f ps (rise), %.1f to %.1f ps (fall)" $clock \
    [lindex [dict get $found min_clock_tree_path] 0] [lindex [dict get $found max_clock_tree_path] 0] \
    [lindex [dict get $found min_clock_tree_path] 1] [lindex [dict get $found max_clock_tree_path] 1]]
}

# Sort the model's pins into interfaces
set driver BUFx2_ASAP7_75t_R
set register DFFHQNx1_ASAP7_75t_L
set ports {}
foreach pin [get_lib_pins -of_objects $cells] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set group ""
  foreach {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $interface
      }
    }
  }
  lappend ports [list $name [get_property $pin direction] $group]
}

# Write the wrapper: a launch register on each input, a capture register
# on each output, and the clock and mode pins on wrapper ports
set wrapper [file join [env_value MODEL_OUT] wrapper_${mode}_$corner.v]
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
set top_ports [lsort -unique [concat [dict keys $clocks] {clk aclk scan_clk scan_mode scan_en}]]
puts $channel "module model_wrapper ([join $top_ports {, }]);"
foreach port $top_ports {
  puts $channel "  input $port;"
}
foreach clock [dict keys $clocks] {
  puts $channel "  $driver launch_tree_$clock (.A($clock), .Y(launch_$clock));"
  puts $channel "  $driver capture_tree_$clock (.A($clock), .Y(capture_$clock));"
}
set connections {}
set buses {}
set nets {}
set index 0
set registers {}
foreach port $ports {
  lassign $port name direction group
  incr index
  set net n_$index
  if {$name in $top_ports} {
    set net $name
  } elseif {$group eq ""} {
    fail "pin $name belongs to no interface"
  } elseif {$direction eq "input"} {
    set clock [lindex [dict get $budgets $group] 0]
    puts $channel "  $register launch_$index (.CLK(launch_$clock), .QN(n_$index));"
    lappend registers launch_$index $name $group in
  } else {
    set clock [lindex [dict get $budgets $group] 0]
    puts $channel "  $register capture_$index (.CLK(capture_$clock), .D(n_$index));"
    lappend registers capture_$index $name $group out
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit $net
  } else {
    lappend connections ".$name ($net)"
  }
  dict set nets $name $net
}
dict for {bus bits} $buses {
  set bit_nets {}
  foreach bit [lsort -integer -decreasing [dict keys $bits]] {
    lappend bit_nets [dict get $bits $bit]
  }
  lappend connections ".$bus ({[join $bit_nets {, }]})"
}
puts $channel "  hendaye_tcd u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design model_wrapper

# Stop on any model pin that the wrapper does not reach
dict for {name net} $nets {
  set found [get_nets -quiet -of_objects [get_pins -quiet u_block/$name]]
  if {![llength $found] || [get_full_name $found] ne $net} {
    fail "the wrapper leaves u_block/$name unconnected"
  }
}
puts "check_model: wrapper with [expr {[llength $registers] / 4}] registers, every model pin connected"

# Create the mode's clocks
foreach {clock period} $clocks {
  if {$clock eq "aclk"} {
    create_clock -name $clock -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports $clock]
  } else {
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Hold the scan controls as the mode's constraints do: both at 0 in func,
# scan_mode at 1 and scan_en free in shift
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
  set_case_analysis 1 [get_ports scan_mode]
}

# Derate the model as the constraints derate every cell of the block
set_timing_derate -early -cell_delay 0.95 [get_cells u_block]
set_timing_derate -late -cell_delay 1.05 [get_cells u_block]

# Clock the wrapper's registers at the flat block's reference register,
# late for the maximum delays and early for the minimum ones as the
# constraints' reference pin is, and give them the budgets: clock to output
# is the input delay, setup time the output delay, and the minimum delays
# are 0. The capture tree holds its times the other way round because a
# setup check takes the early capture clock.
set references [dict get $flat references]
foreach clock [dict keys $clocks] {
  if {![dict exists $references $clock]} {
    fail "the flat figures have no reference register for $clock"
  }
  set early [dict get $references $clock min]
  set late [dict get $references $clock max]
  set_assigned_delay -cell -from [get_pins launch_tree_$clock/A] -to [get_pins launch_tree_$clock/Y] -max $late
  set_assigned_delay -cell -from [get_pins launch_tree_$clock/A] -to [get_pins launch_tree_$clock/Y] -min $early
  set_assigned_delay -cell -from [get_pins capture_tree_$clock/A] -to [get_pins capture_tree_$clock/Y] -max $early
  set_assigned_delay -cell -from [get_pins capture_tree_$clock/A] -to [get_pins capture_tree_$clock/Y] -min $late
}
set scan_launch {}
set scan_capture {}
foreach {instance name group side} $registers {
  set budget [lindex [dict get $budgets $group] 1]
  if {$side eq "in"} {
    set_assigned_delay -cell -from [get_pins $instance/CLK] -to [get_pins $instance/QN] -max $budget
    set_assigned_delay -cell -from [get_pins $instance/CLK] -to [get_pins $instance/QN] -min 0
    set_assigned_transition 0 [get_pins $instance/QN]
    if {$group eq "scan"} {
      lappend scan_launch $instance
    }
  } else {
    set_assigned_check -setup -from [get_pins $instance/CLK] -to [get_pins $instance/D] $budget
    set_assigned_check -hold -from [get_pins $instance/CLK] -to [get_pins $instance/D] 0
    if {$group eq "scan"} {
      lappend scan_capture $instance
    }
  }
}

# Drop setup at the scan ports in the functional mode, as the constraints do
if {$mode eq "func" && [llength $scan_launch]} {
  set_false_path -setup -from [get_cells $scan_launch]
  set_false_path -setup -to [get_cells $scan_capture]
}

# Compare each interface side with the flat block
set limit 5.0
set flat_slacks [dict get $flat slacks]
set failed 0
set report_file [file join [env_value MODEL_OUT] paths_${mode}_$corner.rpt]
close [open $report_file w]
puts [format "%-12s %-4s %-7s %10s %10s %8s %10s %10s %8s" interface side corner \
  "setup flat" "model" "diff" "hold flat" "model" "diff"]
foreach {interface patterns} $interfaces {
  foreach side {in out} {
    set pins {}
    foreach {instance name group register_side} $registers {
      if {$group eq $interface && $register_side eq $side} {
        lappend pins [get_pins u_block/$name]
      }
    }
    set key [expr {$side eq "in" ? "-to" : "-through"}]
    if {[llength $pins]} {
      foreach delay {max min} {
        set channel [open $report_file a]
        puts $channel "== $interface $side $delay"
        close $channel
        report_checks $key $pins -path_delay $delay -format full_clock_expanded -digits 1 >> $report_file
      }
    }
    set row [format "%-12s %-4s %-7s" $interface $side $corner]
    foreach delay {max min} {
      set expected [dict get $flat_slacks $interface $side $delay]
      set found [worst_slack $key $pins $delay]
      if {$expected eq "" && $found eq ""} {
        append row [format " %10s %10s %8s" - - -]
        continue
      }
      if {$expected eq "" || $found eq ""} {
        set failed 1
        append row [format " %10s %10s %8s" [expr {$expected eq "" ? "-" : [format %.1f $expected]}] \
          [expr {$found eq "" ? "-" : [format %.1f $found]}] "missing"]
        continue
      }
      set difference [expr {$found - $expected}]
      if {abs($difference) > $limit} {
        set failed 1
      }
      append row [format " %10.1f %10.1f %8.1f" $expected $found $difference]
    }
    puts $row
  }
}
if {$failed} {
  fail "the model differs from the flat block by more than $limit ps at $corner in $mode, or a path is missing"
}
puts "CHECK MODEL PASS"
