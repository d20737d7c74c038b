name,figure,value
sic_chip,bench_latency_sclk,3
sic_chip,bench_tap_updates_per_sample,16384
sic_chip,cell_area_um2,1.18813e+06
sic_chip,core_area_um2,7.40711e+06
sic_chip,die_area_um2,1.18843e+07
sic_chip,excepted_endpoints,3644
sic_chip,exceptions,28
sic_chip,hold_slack_ns,0.089563
sic_chip,max_delays_ns,9.76562
sic_chip,period_ns,9.76562
sic_chip,power_mw,37.1943
sic_chip,setup_slack_ns,0.287327
sic_chip,synth_cells,52229
sic_chip,timed_endpoints,34379
sic_chip,wire_length_um,5.70867e+06
sic_chip_eco1,bench_latency_sclk,3
sic_chip_eco1,bench_tap_updates_per_sample,16384
sic_chip_eco1,cell_area_um2,1.19018e+06
sic_chip_eco1,core_area_um2,7.40711e+06
sic_chip_eco1,die_area_um2,1.18843e+07
sic_chip_eco1,excepted_endpoints,3636
sic_chip_eco1,exceptions,28
sic_chip_eco1,hold_slack_ns,0.069126
sic_chip_eco1,max_delays_ns,9.76562
sic_chip_eco1,period_ns,9.76562
sic_chip_eco1,power_mw,57.6454
sic_chip_eco1,setup_slack_ns,0.379665
sic_chip_eco1,signal_nets_rerouted,0
sic_chip_eco1,synth_cells,52116
sic_chip_eco1,timed_endpoints,34362
sic_chip_eco1,wire_length_um,5.754e+06
sic_chip_r21,bench_latency_sclk,3
sic_chip_r21,bench_tap_updates_per_sample,16384
sic_chip_r21,cell_area_um2,1.18377e+06
sic_chip_r21,core_area_um2,7.40711e+06
sic_chip_r21,die_area_um2,1.18843e+07
sic_chip_r21,excepted_endpoints,3650
sic_chip_r21,exceptions,28
sic_chip_r21,hold_slack_ns,0.080626
sic_chip_r21,max_delays_ns,9.76562
sic_chip_r21,period_ns,9.76562
sic_chip_r21,power_mw,36.7406
sic_chip_r21,setup_slack_ns,0.338902
sic_chip_r21,synth_cells,52403
sic_chip_r21,timed_endpoints,34448
sic_chip_r21,wire_length_um,5.61189e+06
