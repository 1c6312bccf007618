name,figure,value
eyrie_frm,bench_carrier_mbps,1200
eyrie_frm,bench_stop_restart_cycles,47744
eyrie_frm,cell_area_um2,316966
eyrie_frm,core_area_um2,5.78054e+06
eyrie_frm,die_area_um2,5.88938e+06
eyrie_frm,excepted_endpoints,13278
eyrie_frm,exceptions,25
eyrie_frm,hold_slack_ns,0.045863
eyrie_frm,max_delays_ns,12
eyrie_frm,period_ns,12
eyrie_frm,power_mw,92.0728
eyrie_frm,setup_slack_ns,0.496586
eyrie_frm,synth_cells,19066
eyrie_frm,timed_endpoints,38092
eyrie_frm,wire_length_um,1.92136e+06
eyrie_frm_91,bench_carrier_mbps,1200
eyrie_frm_91,bench_stop_restart_cycles,47997
eyrie_frm_91,cell_area_um2,314070
eyrie_frm_91,core_area_um2,5.78054e+06
eyrie_frm_91,die_area_um2,5.88938e+06
eyrie_frm_91,excepted_endpoints,12732
eyrie_frm_91,exceptions,25
eyrie_frm_91,hold_slack_ns,0.061152
eyrie_frm_91,max_delays_ns,11
eyrie_frm_91,period_ns,11
eyrie_frm_91,power_mw,66.7386
eyrie_frm_91,setup_slack_ns,0.465436
eyrie_frm_91,synth_cells,17918
eyrie_frm_91,timed_endpoints,37252
eyrie_frm_91,wire_length_um,2.01441e+06
eyrie_frm_lp,bench_carrier_mbps,1200
eyrie_frm_lp,bench_stop_restart_cycles,43328
eyrie_frm_lp,cell_area_um2,308697
eyrie_frm_lp,core_area_um2,5.78054e+06
eyrie_frm_lp,die_area_um2,5.88938e+06
eyrie_frm_lp,excepted_endpoints,12724
eyrie_frm_lp,exceptions,25
eyrie_frm_lp,hold_slack_ns,0.05393
eyrie_frm_lp,max_delays_ns,12
eyrie_frm_lp,period_ns,12
eyrie_frm_lp,power_mw,64.1489
eyrie_frm_lp,setup_slack_ns,0.575755
eyrie_frm_lp,synth_cells,18465
eyrie_frm_lp,timed_endpoints,37248
eyrie_frm_lp,wire_length_um,1.91852e+06
eyrie_frm_lp2,bench_carrier_mbps,1200
eyrie_frm_lp2,bench_stop_restart_cycles,43328
eyrie_frm_lp2,cell_area_um2,326796
eyrie_frm_lp2,core_area_um2,5.78054e+06
eyrie_frm_lp2,die_area_um2,5.88938e+06
eyrie_frm_lp2,excepted_endpoints,14638
eyrie_frm_lp2,exceptions,25
eyrie_frm_lp2,hold_slack_ns,0.131941
eyrie_frm_lp2,max_delays_ns,12
eyrie_frm_lp2,period_ns,12
eyrie_frm_lp2,power_mw,57.566
eyrie_frm_lp2,setup_slack_ns,0.621719
eyrie_frm_lp2,synth_cells,18695
eyrie_frm_lp2,timed_endpoints,41073
eyrie_frm_lp2,wire_length_um,1.95817e+06
eyrie_frm_rx_overflow,bench_carrier_mbps,1200
eyrie_frm_rx_overflow,bench_stop_restart_cycles,43150
eyrie_frm_rx_overflow,cell_area_um2,309511
eyrie_frm_rx_overflow,core_area_um2,5.78054e+06
eyrie_frm_rx_overflow,die_area_um2,5.88938e+06
eyrie_frm_rx_overflow,excepted_endpoints,12614
eyrie_frm_rx_overflow,exceptions,25
eyrie_frm_rx_overflow,hold_slack_ns,0.055674
eyrie_frm_rx_overflow,max_delays_ns,12
eyrie_frm_rx_overflow,period_ns,12
eyrie_frm_rx_overflow,power_mw,91.5651
eyrie_frm_rx_overflow,setup_slack_ns,0.497032
eyrie_frm_rx_overflow,synth_cells,18458
eyrie_frm_rx_overflow,timed_endpoints,37051
eyrie_frm_rx_overflow,wire_length_um,1.91515e+06
eyrie_frm_rx_start,bench_carrier_mbps,1200
eyrie_frm_rx_start,bench_stop_restart_cycles,43150
eyrie_frm_rx_start,cell_area_um2,317105
eyrie_frm_rx_start,core_area_um2,5.78054e+06
eyrie_frm_rx_start,die_area_um2,5.88938e+06
eyrie_frm_rx_start,excepted_endpoints,13282
eyrie_frm_rx_start,exceptions,25
eyrie_frm_rx_start,hold_slack_ns,0.045832
eyrie_frm_rx_start,max_delays_ns,12
eyrie_frm_rx_start,period_ns,12
eyrie_frm_rx_start,power_mw,92.0878
eyrie_frm_rx_start,setup_slack_ns,0.496586
eyrie_frm_rx_start,synth_cells,19069
eyrie_frm_rx_start,timed_endpoints,38097
eyrie_frm_rx_start,wire_length_um,1.92836e+06
