# Hold check and repair in scan shift on the routed layout
source flow/setup.tcl
source flow/eco_repair.tcl
read_stage 11_eco
set_parasitics_and_dont_use
set ::clock_tree_built 1
# Read the extracted wires before the constraints, as sign-off does: the
# constraints place the port budgets at the register nearest the mean clock
# arrival, and picked before the SPEF, with estimated wires, that register
# was 16 ps early at SS, so the flow read input paths that much better than
# sign-off
foreach corner {SS FF} {
  read_spef -corner $corner $build/11_eco.spef
}
read_constraints $::env(SDC_SHIFT)
report_stage 11_eco_shift_start

# Write the layout again only when buffers went in
if {[repair_routed 11_eco_shift_repair hold]} {
  write_def $build/11_eco.def
  write_stage 11_eco
  extract_stage 11_eco
}
report_stage 11_eco_shift
