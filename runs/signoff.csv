name,figure,value
boldo_rsel,bench_cycles_per_decision,1028
boldo_rsel,cell_area_um2,15336.4
boldo_rsel,core_area_um2,35568.8
boldo_rsel,die_area_um2,36532.1
boldo_rsel,excepted_endpoints,8
boldo_rsel,exceptions,10
boldo_rsel,hold_slack_ns,0.008027
boldo_rsel,max_delays_ns,0.941
boldo_rsel,period_ns,0.941
boldo_rsel,power_mw,74.7025
boldo_rsel,setup_slack_ns,0.032668
boldo_rsel,synth_cells,95567
boldo_rsel,timed_endpoints,59674
boldo_rsel,wire_length_um,680542
