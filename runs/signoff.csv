name,figure,value
boldo_rsel,bench_cycles_per_decision,1028
boldo_rsel,cell_area_um2,15863.6
boldo_rsel,core_area_um2,35568.8
boldo_rsel,die_area_um2,36532.1
boldo_rsel,excepted_endpoints,8
boldo_rsel,exceptions,10
boldo_rsel,hold_slack_ns,0.010184
boldo_rsel,max_delays_ns,0.941
boldo_rsel,period_ns,0.941
boldo_rsel,power_mw,50.2499
boldo_rsel,setup_slack_ns,0.010318
boldo_rsel,synth_cells,96245
boldo_rsel,timed_endpoints,59726
boldo_rsel,wire_length_um,684825
boldo_rsel_1200mhz,bench_cycles_per_decision,1028
boldo_rsel_1200mhz,cell_area_um2,16144.5
boldo_rsel_1200mhz,core_area_um2,35568.8
boldo_rsel_1200mhz,die_area_um2,36532.1
boldo_rsel_1200mhz,excepted_endpoints,8
boldo_rsel_1200mhz,exceptions,10
boldo_rsel_1200mhz,hold_slack_ns,0.010635
boldo_rsel_1200mhz,max_delays_ns,0.833
boldo_rsel_1200mhz,period_ns,0.833
boldo_rsel_1200mhz,power_mw,56.1625
boldo_rsel_1200mhz,setup_slack_ns,0.010645
boldo_rsel_1200mhz,synth_cells,96692
boldo_rsel_1200mhz,timed_endpoints,59726
boldo_rsel_1200mhz,wire_length_um,707065
