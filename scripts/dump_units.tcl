# Unit picture dump
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

# Write the die and core outlines
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write the fences
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "fence [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Write every instance except fill, with its macro pins
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "inst [$inst getId] [$inst getName] [$master getName] [$inst getSourceType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        puts $out "pin [$inst getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
puts "dump_units: $count instances"

# Write the ports
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $out "port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "dump_units: [llength [$block getBTerms]] ports"

# Write each signal net as its drivers, then its loads
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getId]
    } else {
      lappend loads [[$iterm getInst] getId]
    }
  }
  if {[llength $drivers] || [llength $loads]} {
    puts $out "net [expr {[llength $drivers] ? [join $drivers ,] : "-"}] $loads"
    incr nets
  }
}
puts "dump_units: $nets nets"

# Write the M8 and M9 straps of the supply nets
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      puts $out "strap [$net getName] [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      incr straps
    }
  }
}
puts "dump_units: $straps straps"

# Close with the instance count, so that a cut dump is refused
puts $out "end $count"
close $out
