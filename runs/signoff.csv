name,figure,value
hlb_chan,bench_cycles,1621
hlb_chan,bench_requests_per_cycle,4
hlb_chan,cell_area_um2,13800.4
hlb_chan,core_area_um2,17658.4
hlb_chan,die_area_um2,17658.4
hlb_chan,excepted_endpoints,3568
hlb_chan,exceptions,17
hlb_chan,hold_slack_ns,0.008806
hlb_chan,max_delays_ns,17.952
hlb_chan,period_ns,0.952
hlb_chan,power_mw,13.1841
hlb_chan,setup_slack_ns,0.01697
hlb_chan,synth_cells,57155
hlb_chan,timed_endpoints,87654
hlb_chan,wire_length_um,588075
hlb_chan-eco,bench_cycles,1621
hlb_chan-eco,bench_requests_per_cycle,4
hlb_chan-eco,cell_area_um2,13938.4
hlb_chan-eco,core_area_um2,17658.4
hlb_chan-eco,die_area_um2,17658.4
hlb_chan-eco,excepted_endpoints,3564
hlb_chan-eco,exceptions,17
hlb_chan-eco,hold_slack_ns,0.00507
hlb_chan-eco,max_delays_ns,17.952
hlb_chan-eco,period_ns,0.952
hlb_chan-eco,power_mw,13.269
hlb_chan-eco,setup_slack_ns,0.008855
hlb_chan-eco,synth_cells,57398
hlb_chan-eco,timed_endpoints,87638
hlb_chan-eco,wire_length_um,663051
hlb_top,bench_cycles,1621
hlb_top,bench_requests_per_cycle,4
hlb_top,cell_area_um2,9353.03
hlb_top,core_area_um2,104845
hlb_top,die_area_um2,104845
hlb_top,excepted_endpoints,12112
hlb_top,exceptions,25
hlb_top,hold_slack_ns,0.016082
hlb_top,max_delays_ns,17.952
hlb_top,multicycles,10
hlb_top,period_ns,0.952
hlb_top,power_mw,162.089
hlb_top,setup_slack_ns,0.01952
hlb_top,synth_cells,42511
hlb_top,timed_endpoints,48691
hlb_top,wire_length_um,868452
hlb_top-eco,bench_cycles,1621
hlb_top-eco,bench_requests_per_cycle,4
hlb_top-eco,cell_area_um2,9296.51
hlb_top-eco,core_area_um2,104845
hlb_top-eco,die_area_um2,104845
hlb_top-eco,excepted_endpoints,12122
hlb_top-eco,exceptions,25
hlb_top-eco,hold_slack_ns,0.015532
hlb_top-eco,max_delays_ns,17.952
hlb_top-eco,multicycles,10
hlb_top-eco,period_ns,0.952
hlb_top-eco,power_mw,162.407
hlb_top-eco,setup_slack_ns,0.012884
hlb_top-eco,synth_cells,41921
hlb_top-eco,timed_endpoints,48687
hlb_top-eco,wire_length_um,911242
