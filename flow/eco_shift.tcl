# Hold check and repair in scan shift on the routed layout
source flow/setup.tcl
source flow/eco_repair.tcl
read_stage 11_eco
set_parasitics_and_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
foreach corner {SS FF} {
  read_spef -corner $corner $build/11_eco.spef
}

# Time with the scan enable free, as the flow's shift repairs do
unset_case_analysis [get_ports scan_en]
report_stage 11_eco_shift_start

# Write the layout again only when buffers went in
if {[repair_routed 11_eco_shift_repair hold]} {
  write_def $build/11_eco.def
  write_stage 11_eco
  extract_stage 11_eco
}
report_stage 11_eco_shift
