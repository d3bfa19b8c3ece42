name,figure,value
boldo_rsel,bench_cycles_per_decision,1028
boldo_rsel,cell_area_um2,17291.5
boldo_rsel,core_area_um2,35568.8
boldo_rsel,die_area_um2,36532.1
boldo_rsel,excepted_endpoints,8
boldo_rsel,exceptions,9
boldo_rsel,hold_slack_ns,0.009511
boldo_rsel,max_delays_ns,0.941
boldo_rsel,period_ns,0.941
boldo_rsel,power_mw,51.1318
boldo_rsel,setup_slack_ns,0.011868
boldo_rsel,synth_cells,101420
boldo_rsel,timed_endpoints,83689
boldo_rsel,wire_length_um,769798
boldo_rsel_1200mhz,bench_cycles_per_decision,1028
boldo_rsel_1200mhz,cell_area_um2,17558.2
boldo_rsel_1200mhz,core_area_um2,35568.8
boldo_rsel_1200mhz,die_area_um2,36532.1
boldo_rsel_1200mhz,excepted_endpoints,8
boldo_rsel_1200mhz,exceptions,9
boldo_rsel_1200mhz,hold_slack_ns,0.010344
boldo_rsel_1200mhz,max_delays_ns,0.833
boldo_rsel_1200mhz,period_ns,0.833
boldo_rsel_1200mhz,power_mw,55.9594
boldo_rsel_1200mhz,setup_slack_ns,0.011667
boldo_rsel_1200mhz,synth_cells,102589
boldo_rsel_1200mhz,timed_endpoints,83689
boldo_rsel_1200mhz,wire_length_um,777631
boldo_rsel_compact,bench_cycles_per_decision,1028
boldo_rsel_compact,cell_area_um2,16979
boldo_rsel_compact,core_area_um2,30623.6
boldo_rsel_compact,die_area_um2,31384.6
boldo_rsel_compact,excepted_endpoints,8
boldo_rsel_compact,exceptions,9
boldo_rsel_compact,hold_slack_ns,0.009911
boldo_rsel_compact,max_delays_ns,0.941
boldo_rsel_compact,period_ns,0.941
boldo_rsel_compact,power_mw,49.9468
boldo_rsel_compact,setup_slack_ns,0.010885
boldo_rsel_compact,synth_cells,101420
boldo_rsel_compact,timed_endpoints,83689
boldo_rsel_compact,wire_length_um,770975
