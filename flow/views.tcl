# Abstract and netlist views
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set start [clock seconds]
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
puts "views: read $::env(VIEWS_DB)"

# Write the netlist for simulation and timing. Fillers, taps and end caps
# have no function and are left out, and tie cells stay.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $views/$design.v
puts "views: wrote $views/$design.v without [join [lsort [dict keys $physical]] {, }]"

# Mark the clock pins, which the database holds as signals
foreach name $::env(VIEWS_CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "views: clock port $name is missing"
  }
  $bterm setSigType CLOCK
}

# Make the supplies ports. The grid has no pins of its own, and each bump
# lands on the M9 straps of its net, so those straps become the pins.
set top [[ord::get_db_tech] findLayer M9]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "views: supply net $name is missing"
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "views: $name has no M9 strap"
  }
  puts "views: $name pin on $straps M9 straps"
}

# Write the netlist with supplies for chip-level LVS, every cell included
write_verilog -include_pwr_gnd $views/${design}_pg.v
puts "views: wrote $views/${design}_pg.v"

# Write the abstract. Every layer that the block uses is blocked whole
# outside the pins, because the grid and the signal wiring leave no track
# that the chip could use.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/$design.lef, [expr {[clock seconds] - $start}] s"
