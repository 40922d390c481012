# Timing session for the project's checks

namespace eval checks {
  variable name check
}

# Name the check in its progress lines
proc checks::start {check} {
  variable name $check
}

# Stop with a failure line
proc checks::fail {message} {
  variable name
  puts "$name: $message"
  puts "[string toupper [string map {_ " "} $name]] FAIL"
  exit 1
}

proc checks::env {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}

# Read the kit's Liberty files for each corner and the database, and stop on
# any instance whose cell has no timing view
proc checks::read_design {corners} {
  variable name
  set database [env CHECK_DB]
  if {![file exists $database]} {
    fail "missing database $database"
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [env CHECK_LIBS_$corner] {
      if {![file exists $lib]} {
        fail "missing Liberty file $lib"
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $database
  puts "$name: read $database, corners $corners"

  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[sta::find_liberty_cell $master] eq "NULL" && $master ni $missing} {
      lappend missing $master
    }
  }
  if {[llength $missing]} {
    fail "no Liberty view for [lrange $missing 0 9]"
  }
}

# Read a mode's constraints with the clocks propagated, as after the tree
proc checks::read_mode {mode} {
  variable name
  set sdc constraints/$mode.sdc
  if {![file exists $sdc]} {
    fail "missing constraints $sdc"
  }
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "reading $sdc: $message"
  }
  set_propagated_clock [all_clocks]
  puts "$name: read $sdc, clocks propagated"
}

# Take parasitics from a SPEF if one is given, else extract them from the
# routing, else estimate them from the placement
proc checks::load_parasitics {} {
  variable name
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
      fail "missing SPEF $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    puts "$name: parasitics read from $::env(CHECK_SPEF)"
    return
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "$name: parasitics extracted from the routing"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "$name: the database is not routed, parasitics estimated from the placement"
  }
}
