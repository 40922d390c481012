# Floorplan and scan check
set build $::env(BUILD_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
if {![info exists ::env(PLACEMENT)] || $::env(PLACEMENT) ni {global detailed}} {
  error "check_floorplan: set PLACEMENT to global or detailed"
}
puts "check_floorplan: $placed, $::env(PLACEMENT) placement"
set failures 0

proc result {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "check_floorplan: %-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_fill_or_tap {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Read the starting utilization from the floorplan
foreach file [list $floorplan $placed] {
  if {![file exists $file]} {
    error "check_floorplan: $file is missing"
  }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan
set block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  if {![is_fill_or_tap $inst]} {
    set used [expr {$used + [area_um2 $inst]}]
  }
}
set start [expr {$used / $core_area}]
result utilization [expr {abs($start - $::env(UTILIZATION)) <= 0.005}] \
  [format "%.1f%% at the floorplan, target %.1f%%" [expr {100 * $start}] [expr {100 * $::env(UTILIZATION)}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) frozen_width frozen_height
  result frozen_outline [expr {[$core dx] == round($frozen_width * $dbu) && [$core dy] == round($frozen_height * $dbu)}] \
    [format "core %.3f x %.3f um, frozen %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] \
      [expr {[$core dy] / double($dbu)}] $frozen_width $frozen_height]
}
result outline [expr {abs($aspect - $::env(ASPECT)) <= 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f, target %.2f" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] $aspect $::env(ASPECT)]

# Read the placed design
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set width [expr {$x1 - $x0}]
set band_y [expr {$y1 - round($::env(PASS_BAND) * $dbu)}]
set testers [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] tst*_valid]]
set port_span [expr {($band_y - $y0) / $testers}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![is_fill_or_tap $inst]} {
    lappend cells $inst
  }
}

# Utilization by region: the passing-bus band and the rest of the core
set regions [dict create band [list $x0 $band_y $x1 $y1] south [list $x0 $y0 $x1 $band_y]]
dict for {name box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  set free [expr {double($rx1 - $rx0) * ($ry1 - $ry0)}]
  set area 0.0
  foreach inst [concat $macros $cells] {
    set bbox [$inst getBBox]
    set dx [expr {min([$bbox xMax], $rx1) - max([$bbox xMin], $rx0)}]
    set dy [expr {min([$bbox yMax], $ry1) - max([$bbox yMin], $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  set ratio [expr {$area / $free}]
  result "utilization $name" [expr {$ratio <= $::env(REGION_UTILIZATION)}] \
    [format "%.1f%% placed, at most %.0f%%" [expr {100 * $ratio}] [expr {100 * $::env(REGION_UTILIZATION)}]]
}

# Threshold flavours: SLVT at most a quarter of the cells
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 0.0}]
result "slvt share" [expr {[llength $cells] > 0 && $share <= 0.25}] [format "%d of %d cells, %.1f%%" $slvt [llength $cells] [expr {100 * $share}]]

# Macros: cache pairs face their channel, vertex stores face east, none in the band
set rams {}
set bad {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  set bbox [$inst getBBox]
  if {[$bbox yMax] > $band_y} {
    lappend bad "[$inst getName] in the band"
  }
  if {$name eq "fakeram_256x128"} {
    lappend rams [list [$bbox xMin] [$inst getOrient] [$inst getName]]
  } elseif {$name eq "fakeregfile_128x64" && [$inst getOrient] ne "MY"} {
    lappend bad "[$inst getName] is [$inst getOrient], pins not east"
  }
}
foreach ram [lsort -integer -index 0 $rams] index [lsearch -all $rams *] {
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[lindex $ram 1] ne $expected} {
    lappend bad "[lindex $ram 2] is [lindex $ram 1], expected $expected"
  }
}
result "macro orientation" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $macros] macros"}]

# Keep-outs: soft blockages in the vertex-store channels hold no logic, and
# fences hold exactly their rank's flops. A global placement may still
# overlap a keep-out until legalization, so there only the members of each
# fence are judged.
set detailed [expr {$::env(PLACEMENT) eq "detailed"}]
set blocked 0
set blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr blockages
  set box [$blockage getBBox]
  foreach inst $cells {
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] &&
        [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax] &&
        ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr blocked
    }
  }
}
set expected_blockages [expr {2 * [llength [lsearch -all -exact [lmap inst $macros {[$inst getMaster] getName}] fakeregfile_128x64]] / 3}]
result "channel blockages" [expr {$blockages == $expected_blockages && (!$detailed || $blocked == 0)}] \
  "$blockages soft blockages of $expected_blockages, $blocked logic cells inside[expr {$detailed ? "" : " (not judged before legalization)"}]"
set outside 0
set foreign 0
set fenced 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst $cells {
      set inside [expr {[[$inst getBBox] xMin] >= [$box xMin] && [[$inst getBBox] xMax] <= [$box xMax] &&
        [[$inst getBBox] yMin] >= [$box yMin] && [[$inst getBBox] yMax] <= [$box yMax]}]
      set member [expr {[$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq [$region getName]}]
      if {$member} {
        incr fenced
        if {!$inside} {
          incr outside
        }
      } elseif {$inside && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr foreign
      }
    }
  }
}
result "rank fences" [expr {$fenced > 0 && $outside == 0 && (!$detailed || $foreign == 0)}] \
  "[llength [$block getRegions]] fences, $fenced cells fenced, $outside outside their fence, $foreign foreign inside[expr {$detailed ? "" : " (not judged before legalization)"}]"

# Pin sides and layers
set rules {
  {pass_in* west band {M4 M6}}
  {pass_out* east band {M4 M6}}
  {req_* west south {M4 M6}}
  {l1_* west south {M4 M6}}
  {tst* east tester {M4 M6}}
  {s_axi_* north middle {M5 M7}}
  {clk north middle {M5 M7}}
  {aclk north middle {M5 M7}}
  {scan_* north middle {M5 M7}}
  {rst_n north middle {M5 M7}}
}
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set rule ""
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bad "$name has no rule"
    }
    continue
  }
  lassign $rule pattern edge span layers
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      set on_edge [dict get {west 0 east 0 north 0} $edge]
      switch $edge {
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      }
      switch $span {
        band {set in_span [expr {$y >= $band_y}]}
        south {set in_span [expr {$y < $band_y}]}
        tester {
          regexp {^tst(\d+)_} $name -> port
          set top [expr {$band_y - $port * $port_span}]
          set in_span [expr {$y <= $top && $y >= $top - $port_span}]
        }
        middle {set in_span [expr {$x >= $x0 + $width / 3 && $x <= $x0 + 2 * $width / 3}]}
      }
      if {!$on_edge || !$in_span || $layer ni $layers} {
        lappend bad "$name at ([expr {$x / $dbu}], [expr {$y / $dbu}]) on $layer"
      }
    }
  }
}
result "pin sides" [expr {![llength $bad] && $checked}] \
  [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange $bad 0 4] {; }]" : "$checked pins"}]

# Routing layers of the flow against the specification's limits
set limits [read [set channel [open signoff/hendaye_tcd.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set supply_top ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$supply_top eq "" || $level > [[[ord::get_db_tech] findLayer $supply_top] getRoutingLevel]} {
          set supply_top [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set pin_top ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$pin_top eq "" || [[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $pin_top] getRoutingLevel]} {
        set pin_top $layer
      }
    }
  }
}
result "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $supply_top eq $top_supply_layer &&
  [[[ord::get_db_tech] findLayer $pin_top] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins up to $pin_top, grid up to $supply_top;\
   limits $top_layer and $top_supply_layer"

# Scan chains: walk each from scan_in through SI pins, buffers and lockup
# latches to scan_out, and count every scan flop once
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc enable_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst $cells {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] &&
      ![string match scan_lockup_* [$inst getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chain_count $::env(SCAN_CHAINS)
set lengths {}
set bad {}
# Find the next stop of a chain behind a net: the scan_out port, an SI pin
# or a lockup latch, searched through the buffers and inverters that the
# repairs put on the net
proc next_stop {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$port ne "NULL" && [$port getNet] eq $net} {
      return end
    }
    foreach iterm [loads $net] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set steps 0
  set ended 0
  while {$steps < 100000} {
    incr steps
    set next [next_stop $net $port]
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      dict incr flops [$inst getName]
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      break
    }
    set net $output
  }
  if {!$ended} {
    lappend bad "chain $chain stops after $length flops"
  }
  lappend lengths $length
}
set unchained 0
set twice 0
dict for {name count} $flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result "scan chains" [expr {![llength $bad] && $unchained == 0 && $twice == 0 && $longest - $shortest <= 1 &&
  [dict size $flops] >= $chain_count}] \
  "[dict size $flops] flops, $chain_count chains of $shortest to $longest, $unchained unchained, $twice on two chains\
  [expr {[llength $bad] ? "; [join [lrange $bad 0 3] {; }]" : ""}]"

# Every scan flop shifts on scan_en
set wrong 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [enable_port $net] ne "scan_en"} {
      incr wrong
    }
  }
}
result "scan enable" [expr {$wrong == 0 && [dict size $flops] > 0}] "$wrong scan flops not on scan_en"

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
