name,figure,value
eyrie_frm,bench_carrier_mbps,1200
eyrie_frm,bench_stop_restart_cycles,43150
eyrie_frm,cell_area_um2,317105
eyrie_frm,core_area_um2,5.78054e+06
eyrie_frm,die_area_um2,5.88938e+06
eyrie_frm,excepted_endpoints,13282
eyrie_frm,exceptions,25
eyrie_frm,hold_slack_ns,0.045832
eyrie_frm,max_delays_ns,12
eyrie_frm,period_ns,12
eyrie_frm,power_mw,92.0878
eyrie_frm,setup_slack_ns,0.496586
eyrie_frm,synth_cells,19069
eyrie_frm,timed_endpoints,38097
eyrie_frm,wire_length_um,1.92836e+06
