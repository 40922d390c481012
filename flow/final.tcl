# Fill and final checks
source flow/setup.tcl
read_stage 9_route
set_parasitics_and_dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]

# Fill the empty sites of every row
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies final
check_macros final

# Stop on any signal net with pins left without wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} {
      puts "  [$net getName] has no wires"
    }
  }
}
if {$open} {
  error "final: $open nets unrouted"
}
puts "final: every signal net routed"

# Write the database and the DEF ahead of extraction, which drops the
# router's patches
write_def $build/10_final.def
write_stage 10_final

# Time the final layout, extracted, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/10_final.spef
}
# Read the constraints after the SPEF, as sign-off does, so that the port
# budgets count from the register nearest the mean arrival on the extracted
# wires (see flow/eco.tcl)
read_constraints $::env(SDC_FUNC)
check_constrained final
report_clock_skew -digits 1 > $build/reports/10_final.skew.rpt
report_clock_tree 10_final
report_stage 10_final
