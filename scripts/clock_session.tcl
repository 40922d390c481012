# Final layout at one corner in one mode

# Reads the final layout with only the corner's libraries loaded, its
# parasitics and the mode's constraints, with every clock propagated. The
# caller sets corner and mode.
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_db $build/11_eco.odb
read_spef $build/11_eco.spef
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
