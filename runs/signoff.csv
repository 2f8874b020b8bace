name,figure,value
whydah_ecc,bench_set_cycles,7680
whydah_ecc,cell_area_um2,796032
whydah_ecc,core_area_um2,5.0624e+06
whydah_ecc,die_area_um2,5.18918e+06
whydah_ecc,excepted_endpoints,892
whydah_ecc,exceptions,29
whydah_ecc,hold_slack_ns,-0.01823
whydah_ecc,max_delays_ns,48.68
whydah_ecc,period_ns,8.68
whydah_ecc,power_mw,53.814
whydah_ecc,setup_slack_ns,-0.958983
whydah_ecc,synth_cells,38937
whydah_ecc,timed_endpoints,33980
whydah_ecc,wire_length_um,4.51312e+06
