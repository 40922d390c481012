# Abstract against the layout, the netlists and the pin plan

proc fail {message} {
  puts "check_views: $message"
  puts "CHECK VIEWS FAIL"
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

# Pin plan, as the interface specification's pin edges and the floorplan
# place them: ports by pattern, their edge and their two layers. The first
# pattern that matches a port binds.
set plan {
  pass_in*     west  {M4 M6}
  req_*        west  {M4 M6}
  l1_*         west  {M4 M6}
  pass_out*    east  {M4 M6}
  tst0_*       east  {M4 M6}
  tst1_*       east  {M4 M6}
  s_axi_*      north {M5 M7}
  clk          north {M5 M7}
  aclk         north {M5 M7}
  scan_clk     north {M5 M7}
  rst_n        north {M5 M7}
  scan_*       north {M5 M7}
}

# The die of the database, written by a session of its own so that the
# abstract is read in a session that holds nothing else
if {[env_value VIEWS_STEP] eq "die"} {
  read_db [need_file [env_value VIEWS_DB]]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open [env_value VIEWS_DIE] w]
  puts $channel [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  close $channel
  puts "check_views: die of [env_value VIEWS_DB] written to [env_value VIEWS_DIE]"
  exit 0
}

# Count the port bits that a netlist declares for the design
proc netlist_ports {file design} {
  set channel [open [need_file $file]]
  set count 0
  set names {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
      incr count $width
      lappend names $name
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {!$count} {
    fail "$file declares no port of $design"
  }
  return [list $count $names]
}

# Read the kit's technology and the abstract only
set design [env_value DESIGN_NAME]
read_lef [need_file [env_value VIEWS_TECH_LEF]]
if {[catch {read_lef [need_file [env_value VIEWS_LEF]]} message]} {
  fail "reading $::env(VIEWS_LEF): $message"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$::env(VIEWS_LEF) holds no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "check_views: read [env_value VIEWS_LEF]"

# Compare the outline with the die
set channel [open [need_file [env_value VIEWS_DIE]]]
lassign [read $channel] die_x0 die_y0 die_x1 die_y1
close $channel
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0 || abs($width - ($die_x1 - $die_x0)) > 0.0005 ||
    abs($height - ($die_y1 - $die_y0)) > 0.0005} {
  fail [format "outline %.3f x %.3f um, the die is %.3f x %.3f um" $width $height \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
}
puts [format "check_views: outline %.3f x %.3f um, as the die" $width $height]

# Sort the pins into signals and supplies
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set signals [$mterm getName] $mterm
  }
}

# Each supply must be a pin of its type on the M9 straps
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [[dict get $supplies $name] getSigType] ne $type} {
    fail "$name is no $type pin"
  }
  set shapes 0
  foreach mpin [[dict get $supplies $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "$name has a shape on [[$box getTechLayer] getName], not M9"
      }
      incr shapes
    }
  }
  if {!$shapes} {
    fail "$name has no shape"
  }
  puts "check_views: $name is a $type pin on $shapes M9 shapes"
}

# Count the signal and supply pins against the two netlists
lassign [netlist_ports [env_value VIEWS_NETLIST] $design] ports
lassign [netlist_ports [env_value VIEWS_PG_NETLIST] $design] pg_ports pg_names
if {[dict size $signals] != $ports} {
  fail "[dict size $signals] signal pins, the netlist has $ports ports"
}
if {[dict size $signals] + [dict size $supplies] != $pg_ports} {
  fail "[expr {[dict size $signals] + [dict size $supplies]}] pins, the netlist with supplies has $pg_ports ports"
}
puts "check_views: [dict size $signals] signal pins and [dict size $supplies] supply pins, as the netlists"

# Each layer that the block uses must be blocked
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $blocked $layer]} {
    fail "no obstruction on $layer"
  }
}
puts "check_views: obstructions on M1 to M9"

# Find each signal pin's edge, layer and centre
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set places {}
dict for {name mterm} $signals {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set edge [expr {$x0 == 0 ? "west" : $x1 == $die_w ? "east" : $y1 == $die_h ? "north" : $y0 == 0 ? "south" : "inside"}]
  dict set places $name [list $edge [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Compare each pin with the plan
set wrong 0
dict for {name place} $places {
  lassign $place edge layer
  set expected ""
  foreach {pattern plan_edge layers} $plan {
    if {[string match $pattern $name]} {
      set expected [list $plan_edge $layers]
      break
    }
  }
  if {$expected eq ""} {
    fail "$name is in no row of the pin plan"
  }
  lassign $expected plan_edge layers
  if {$edge ne $plan_edge || $layer ni $layers} {
    incr wrong
    if {$wrong <= 10} {
      puts "check_views: $name is on the $edge edge on $layer, the plan has the $plan_edge edge on [join $layers { or }]"
    }
  }
}
if {$wrong} {
  fail "$wrong pins off the plan"
}
puts "check_views: every signal pin on its planned edge and layer"

# The passing bus lies above the other pins of its edges, tester port 0
# above port 1, each passing-bus bit at one height on both edges, and the
# north pins in the middle third of the edge
proc heights {places pattern} {
  set found {}
  dict for {name place} $places {
    if {[string match $pattern $name]} {
      lappend found [lindex $place 3]
    }
  }
  return $found
}
proc below {low high what} {
  if {[tcl::mathfunc::max {*}$low] >= [tcl::mathfunc::min {*}$high]} {
    fail "$what"
  }
}
set bus_in [heights $places pass_in*]
set bus_out [heights $places pass_out*]
below [concat [heights $places req_*] [heights $places l1_*]] $bus_in "a west pin lies in the passing-bus band"
below [concat [heights $places tst0_*] [heights $places tst1_*]] $bus_out "an east pin lies in the passing-bus band"
below [heights $places tst1_*] [heights $places tst0_*] "tester port 1 is not below tester port 0"
dict for {name place} $places {
  if {[regexp {^pass_in(\[\d+\])$} $name -> bit]} {
    set other [lindex [dict get $places pass_out$bit] 3]
    if {abs([lindex $place 3] - $other) > 0.0005} {
      fail "pass_in$bit and pass_out$bit lie at [lindex $place 3] and $other um"
    }
  }
  if {[lindex $place 0] eq "north"} {
    set x [lindex $place 2]
    if {$x < $die_w / 3 - 1.08 || $x > 2 * $die_w / 3 + 1.08} {
      fail "$name lies at x = $x um, outside the middle third"
    }
  }
}
puts "check_views: passing bus above the other side pins at one height each side, tester ports in order, north pins in the middle third"

# The hand-off constraints must stand alone
foreach sdc [env_value VIEWS_SDCS] {
  set channel [open [need_file $sdc]]
  set text [read $channel]
  close $channel
  if {![string match "# *" $text]} {
    fail "$sdc does not begin with its comment"
  }
  foreach word {source at_mean_arrival mean_clock_arrival} {
    if {[regexp "(^|\n)\[^#\n\]*\\m$word\\M" $text]} {
      fail "$sdc still calls $word"
    }
  }
}
puts "check_views: [llength [env_value VIEWS_SDCS]] constraint files stand alone"
puts "CHECK VIEWS PASS"
