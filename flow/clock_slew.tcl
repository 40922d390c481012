# Clock-pin slew repair after routing

# Upsize the tree buffers that drive a clock pin over the slew limit at the
# slow corner, with their drivers where their own input is slow too. The
# tree stage has its own copy, which its recorded runs used.
proc repair_clock_slew {limit sizes} {
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      while {[llength $driver]} {
        set cell [get_cells -of_objects $driver]
        set index [lsearch $sizes [get_property $cell ref_name]]
        if {$index < 0} {
          break
        }
        dict set drivers [get_full_name $cell] $index
        set input [get_pins -of_objects $cell -filter "direction==input"]
        if {[get_property $input slew_max] <= $limit} {
          break
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      }
    }
    if {![dict size $drivers]} {
      break
    }
    set resized 0
    dict for {name index} $drivers {
      if {$index + 1 < [llength $sizes]} {
        replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
        incr resized
      }
    }
    puts "clock slew: round $round, $resized of [dict size $drivers] tree buffers upsized"
    if {!$resized} {
      break
    }
  }
}
