name,figure,value
boldo_rsel,bench_cycles_per_decision,1028
boldo_rsel,cell_area_um2,15888.4
boldo_rsel,core_area_um2,35568.8
boldo_rsel,die_area_um2,36532.1
boldo_rsel,excepted_endpoints,8
boldo_rsel,exceptions,10
boldo_rsel,hold_slack_ns,0.009907
boldo_rsel,max_delays_ns,0.941
boldo_rsel,period_ns,0.941
boldo_rsel,power_mw,49.9527
boldo_rsel,setup_slack_ns,0.010485
boldo_rsel,synth_cells,97055
boldo_rsel,timed_endpoints,59726
boldo_rsel,wire_length_um,688053
boldo_rsel_1200mhz,bench_cycles_per_decision,1028
boldo_rsel_1200mhz,cell_area_um2,16157.1
boldo_rsel_1200mhz,core_area_um2,35568.8
boldo_rsel_1200mhz,die_area_um2,36532.1
boldo_rsel_1200mhz,excepted_endpoints,8
boldo_rsel_1200mhz,exceptions,10
boldo_rsel_1200mhz,hold_slack_ns,0.009928
boldo_rsel_1200mhz,max_delays_ns,0.833
boldo_rsel_1200mhz,period_ns,0.833
boldo_rsel_1200mhz,power_mw,55.5687
boldo_rsel_1200mhz,setup_slack_ns,0.011058
boldo_rsel_1200mhz,synth_cells,94813
boldo_rsel_1200mhz,timed_endpoints,59726
boldo_rsel_1200mhz,wire_length_um,703346
boldo_rsel_compact,bench_cycles_per_decision,1028
boldo_rsel_compact,cell_area_um2,15812.1
boldo_rsel_compact,core_area_um2,30623.6
boldo_rsel_compact,die_area_um2,31384.6
boldo_rsel_compact,excepted_endpoints,8
boldo_rsel_compact,exceptions,10
boldo_rsel_compact,hold_slack_ns,0.00893
boldo_rsel_compact,max_delays_ns,0.941
boldo_rsel_compact,period_ns,0.941
boldo_rsel_compact,power_mw,49.9883
boldo_rsel_compact,setup_slack_ns,0.011015
boldo_rsel_compact,synth_cells,97055
boldo_rsel_compact,timed_endpoints,59726
boldo_rsel_compact,wire_length_um,676730
