name,figure,value
whydah_ecc,bench_set_cycles,7680
whydah_ecc,cell_area_um2,806729
whydah_ecc,core_area_um2,5.0624e+06
whydah_ecc,die_area_um2,5.18918e+06
whydah_ecc,excepted_endpoints,892
whydah_ecc,exceptions,29
whydah_ecc,hold_slack_ns,0.063828
whydah_ecc,max_delays_ns,48.68
whydah_ecc,period_ns,8.68
whydah_ecc,power_mw,53.4119
whydah_ecc,setup_slack_ns,0.135835
whydah_ecc,synth_cells,38008
whydah_ecc,timed_endpoints,34080
whydah_ecc,wire_length_um,4.58478e+06
whydah_ecc_eco,bench_set_cycles,7680
whydah_ecc_eco,cell_area_um2,813826
whydah_ecc_eco,core_area_um2,5.0624e+06
whydah_ecc_eco,die_area_um2,5.18918e+06
whydah_ecc_eco,excepted_endpoints,956
whydah_ecc_eco,exceptions,29
whydah_ecc_eco,hold_slack_ns,0.057335
whydah_ecc_eco,max_delays_ns,48.68
whydah_ecc_eco,period_ns,8.68
whydah_ecc_eco,power_mw,53.5169
whydah_ecc_eco,setup_slack_ns,0.131718
whydah_ecc_eco,synth_cells,38423
whydah_ecc_eco,timed_endpoints,34176
whydah_ecc_eco,wire_length_um,4.66056e+06
whydah_ecc_eco1,bench_set_cycles,7680
whydah_ecc_eco1,cell_area_um2,811008
whydah_ecc_eco1,core_area_um2,5.0624e+06
whydah_ecc_eco1,die_area_um2,5.18918e+06
whydah_ecc_eco1,excepted_endpoints,892
whydah_ecc_eco1,exceptions,29
whydah_ecc_eco1,hold_slack_ns,0.055377
whydah_ecc_eco1,max_delays_ns,48.68
whydah_ecc_eco1,period_ns,8.68
whydah_ecc_eco1,power_mw,53.5084
whydah_ecc_eco1,setup_slack_ns,0.045651
whydah_ecc_eco1,synth_cells,38285
whydah_ecc_eco1,timed_endpoints,34080
whydah_ecc_eco1,wire_length_um,4.64445e+06
whydah_ecc_eco1_metal,bench_set_cycles,7680
whydah_ecc_eco1_metal,cell_area_um2,806729
whydah_ecc_eco1_metal,core_area_um2,5.0624e+06
whydah_ecc_eco1_metal,die_area_um2,5.18918e+06
whydah_ecc_eco1_metal,excepted_endpoints,892
whydah_ecc_eco1_metal,exceptions,29
whydah_ecc_eco1_metal,hold_slack_ns,0.063879
whydah_ecc_eco1_metal,max_delays_ns,48.68
whydah_ecc_eco1_metal,period_ns,8.68
whydah_ecc_eco1_metal,power_mw,53.4818
whydah_ecc_eco1_metal,setup_slack_ns,0.002518
whydah_ecc_eco1_metal,synth_cells,38285
whydah_ecc_eco1_metal,timed_endpoints,34080
whydah_ecc_eco1_metal,wire_length_um,4.61428e+06
