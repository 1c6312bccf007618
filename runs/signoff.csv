name,figure,value
eyrie_frm,bench_carrier_mbps,1200
eyrie_frm,bench_stop_restart_cycles,47744
eyrie_frm,cell_area_um2,323708
eyrie_frm,core_area_um2,5.69338e+06
eyrie_frm,die_area_um2,5.80505e+06
eyrie_frm,excepted_endpoints,26992
eyrie_frm,exceptions,29
eyrie_frm,hold_slack_ns,0.042454
eyrie_frm,max_delays_ns,12
eyrie_frm,period_ns,12
eyrie_frm,power_mw,91.8237
eyrie_frm,setup_slack_ns,0.469364
eyrie_frm,synth_cells,19066
eyrie_frm,timed_endpoints,38092
eyrie_frm,wire_length_um,1.9418e+06
