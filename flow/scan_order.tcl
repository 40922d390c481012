# Scan chain order by clock-tree leaf

# Reorder the flops of each chain's core-clock run so that every branch of
# the tree is walked once, in the order in which the placement stitch first
# reached it. A hop inside one leaf then sees no skew, and a hop between
# leaves crosses only the branches that differ. The chain keeps its flops,
# its ends and its lockup latch. Sourced by the tree stage once the tree is
# final.
set block [ord::get_db_block]

# List the tree cells from a clock pin's net up to the root, root first
proc tree_path {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [lreverse $path]
    }
    lappend path [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [lreverse $path]
    }
  }
}

# Find the next scan element that a net feeds, through buffers: a scan
# input, a lockup latch, or the buffer in front of a scan output port
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] getFirstOutput] getNet]
    foreach port [$output getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return $iterm
      }
    }
    set found [scan_load $output]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Order flops by their tree paths, each branch taken whole at its first
# appearance, except that the branch of the chain's last flop comes last
# at every level. The last flop then stays last, beside its lockup latch or
# its output buffer.
proc branch_order {flops level last} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 1 $level] $flop
  }
  if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] eq ""} {
    return $flops
  }
  set keys [dict keys $groups]
  set tail [lindex $last 1 $level]
  if {[dict exists $groups $tail] && [lsearch -exact [dict get $groups $tail] $last] >= 0} {
    set keys [concat [lsearch -all -inline -exact -not $keys $tail] [list $tail]]
  }
  set ordered {}
  foreach key $keys {
    lappend ordered {*}[branch_order [dict get $groups $key] [expr {$level + 1}] $last]
  }
  return $ordered
}

set moved 0
set feeds [dict create]
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan order: no port scan_in\[$chain\]"
  }

  # Walk the chain up to its lockup latch or its output buffer
  set load [scan_load [$port getNet]]
  if {$load eq ""} {
    error "scan order: scan_in\[$chain\] reaches no scan flop"
  }
  set head [$load getNet]
  set run {}
  while {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
    set inst [$load getInst]
    lappend run [list $inst [tree_path [[$inst findITerm CLK] getNet]] [$load getNet]]
    set load [scan_load [[$inst findITerm QN] getNet]]
    if {$load eq ""} {
      error "scan order: chain $chain ends at [$inst getName] without a latch or an output buffer"
    }
  }
  set tail $load

  # Count the hops that change leaf
  set ordered [branch_order $run 0 [lindex $run end]]
  if {[lindex $ordered end] ne [lindex $run end]} {
    error "scan order: chain $chain would end on another flop"
  }
  foreach list [list $run $ordered] counter {crossings_before crossings_after} {
    set previous ""
    foreach flop $list {
      if {$previous ne "" && [lindex $flop 1 end] ne [lindex $previous 1 end]} {
        incr $counter
      }
      set previous $flop
    }
  }

  # Connect the flops in the new order, each from its predecessor's output
  set net $head
  foreach flop $ordered {
    set si [[lindex $flop 0] findITerm SI]
    if {[$si getNet] ne $net} {
      dict set feeds [[lindex $flop 2] getName] 1
      $si disconnect
      $si connect $net
      incr moved
    }
    set net [[[lindex $flop 0] findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    dict set feeds [[$tail getNet] getName] 1
    $tail disconnect
    $tail connect $net
  }
}

# Remove the buffers that fed only scan inputs and now drive nothing
set removed 0
foreach name [dict keys $feeds] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan order: $moved scan inputs moved, $removed buffers left without loads removed,\
  hops between leaves $crossings_before before and $crossings_after after"
