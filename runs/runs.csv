run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
ports_only,place,,,,,,189,2656
first_synthesis,synth,,,,,,13556,106409
first_synthesis,floorplan,,,,,,15100,106409
scan_port_constraints,synth,,,,,,13640,106593
scan_port_constraints,floorplan,,,,,,14507,97077
scan_port_constraints,global_place,-25736,-176569536,-10.2,0.099,,14507,97071
ci_flow,synth,,,,,,14547,63784
ci_flow,global_place,-27088.3,-70740880.0,-6.0,0.100,,15271,57928
first_placement,repair_design,-474.2,-994000.5,-11.7,,,15951,
first_placement,place_no_setup_repair,-483.6,-995515.3,-11.7,,,15951,64647
first_placement,place,-28.6,-12270.5,-11.7,,,15976,64660
first_global_route,global_route,,,,0,,15976,64660
pilot_route,cts,-26.5,-8400,9.4,,,,
pilot_route,global_route,-40.1,-49300,5.8,0,,,
pilot_route,route,-27.2,-14500,0.3,,0,,
pilot_route,signoff,-27.2,,-4.6,,0,10492,
first_signoff,synth,,,,,,,64868
first_signoff,place,-11.8,-119.0,29.0,,,16228,
first_signoff,cts,0.3,0,13.6,,,,
first_signoff,global_route,-5.6,-28.1,14.8,0,,17772,
first_signoff,route,-12.8,-16.4,8.1,,0,17772,
first_signoff,signoff,-12.8,-16.4,8.1,,0,11170,85890
timing_eco,eco,10.4,0,7.0,,0,11170,85890
closure_plain,place,-11.8,-119.0,-12.6,,,,67452
closure_plain,global_route,-0.3,-0.5,-3.7,0,,,75123
closure,place,-2.0,-12.2,-11.4,,,,67433
closure,global_route,0.4,0.0,2.6,0,,,74654
closure,route,,,,,66,,74654
route_trial,route,,,,,0,,74654
release,place,-2.0,-12.2,-11.4,,,,67433
release,cts,0.9,0.0,-0.5,,,,73946
release,global_route,0.2,0.0,6.5,0,,,74647
release,route,-0.7,-1.2,-3.1,,0,,74647
release,eco,11.9,0.0,3.1,,0,,74648
release,signoff,1.9,,3.1,,0,10338,74648
release2,cts,0.8,0.0,-0.4,,,,73987
release2,global_route,0.1,0.0,2.6,0,,,74747
release2,route,-2.6,-2.6,2.4,,0,,74747
release2,eco,10.1,0.0,2.3,,0,,74747
release2,signoff,-3.4,,4.2,,0,10345,74747
release3,eco,23.8,0.0,2.3,,0,,74747
release3,signoff,11.3,,4.2,,0,10345,74747
release_clean,eco,23.8,0.0,2.3,,0,,74747
release_clean,signoff,11.3,,4.2,,0,10345,74747
ecofix,eco,16.3,0.0,4.2,,0,,74747
ecofix,signoff,16.5,,4.2,,0,10345,74747
release11_clean,eco,16.3,0.0,4.2,,0,,74747
release11_clean,signoff,16.5,,4.2,,0,10345,74747
release12_clean,route,-18.6,-40.7,4.2,,0,,74747
release12_clean,eco,16.3,0.0,4.2,,0,,74747
release12_clean,signoff,16.5,,4.2,,0,10345,74747
release_1_2,signoff,16.5,,4.2,,0,10345,74747
release_1_2_1,signoff,16.5,,4.2,,0,10345,74747
clock_trial,eco,20.6,0.0,1.7,,0,,71470
clock_trial,signoff,21.0,,1.7,,0,10181,71470
clock_run,route,-3.2,-3.2,-2.3,,0,,71496
clock_run,eco,20.4,0.0,2.5,,0,,71502
clock_run,signoff,20.4,,2.5,,0,10179,71502
aclk_trim,signoff,20.4,,2.5,,0,10179,71502
clock_clean,eco,20.4,0.0,2.5,,,,71502
x4,global_route,0.0,0.0,10.0,,,,71496
release_1_3,eco,20.4,0.0,2.5,,0,,71502
release_1_3,signoff,20.4,,2.5,,0,10179,71502
base_sdc,eco,20.1,0.0,2.1,,0,,71435
base_sdc,signoff,20.1,,2.1,,0,10172,71435
release_1_4,eco,0.7,0.0,2.0,,0,,71810
release_1_4,signoff,-0.4,-0.4,2.7,,0,10266,71810
owed_select,eco,0.4,0.0,5.0,,0,,
owed_select,signoff,-0.9,-0.9,5.0,,0,10239,71592
repair_margin,global_route,-20.2,,,,,,
late_select,global_route,9.5,0.0,10.0,0,,,71814
late_select,eco,23.1,0.0,4.1,,0,,71815
late_select,signoff,24.1,,4.1,,0,10267,71815
history_load,cts,-21.6,-1527.6,-0.6,,,,
owed_record_wide,global_route,7.6,0.0,10.0,0,,,
owed_record_wide,eco,20.8,0.0,2.1,,0,,74964
owed_record,global_route,9.8,0.0,1.6,0,,,74303
owed_record,eco,18.6,0.0,2.6,,0,,74317
owed_record,signoff,18.6,,2.6,,0,10642,74317
owed_tags,global_route,9.8,0.0,10.1,0,,,72865
owed_tags,eco,20.5,0.0,4.4,,0,,72866
owed_tags,signoff,20.5,,4.4,,0,10379,72866
