# Synthesis
yosys -import

set build $::env(BUILD_DIR)
set top $::env(DESIGN_NAME)
set libs $::env(SYNTH_LIBS)

# Read cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set blackboxes {}
foreach macro $::env(MACRO_NAMES) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Record the passing-bus pipeline instances for the floorplan
set out [open $build/1_synth.pipes w]
foreach cell [tee -q -s result.string select -list $top/t:tcd_pass_pipe*] {
  puts $out [lindex [split $cell /] end]
}
close $out

# Keep the late selects as modules of their own until the logic is mapped,
# so that ABC cannot merge their late selects into the logic that computes
# their values, and run the coarse steps and flatten the rest
setattr -mod -set keep_hierarchy 1 tcd_late_select*
synth -top $top -flatten -run :fine -noabc -nofsm -extra-map $::env(LCU_MAP)
synth -top $top -run fine: -noabc -extra-map $::env(LCU_MAP)
chformal -remove
delete t:\$print

# Name each flop after the bit that it drives, so equivalence can match registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map flops and logic
set dont_use {}
foreach pattern $::env(DONT_USE_SYNTH) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $build/abc.constr -D $::env(CLOCK_PERIOD)

# Flatten the late selects, clean up and tie constants
setattr -mod -unset keep_hierarchy tcd_late_select*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write
set stat_libs {}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
