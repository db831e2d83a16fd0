name,figure,value
tbr,bench_phy_word_rate,1
tbr,bench_txvector_cycles,131
tbr,cell_area_um2,12630.3
tbr,core_area_um2,34623.6
tbr,die_area_um2,36282.9
tbr,excepted_endpoints,4856
tbr,exceptions,14
tbr,hold_slack_ns,-0.001365
tbr,max_delays_ns,15.375
tbr,period_ns,1
tbr,power_mw,62.8169
tbr,setup_slack_ns,0.014745
tbr,synth_cells,84768
tbr,timed_endpoints,54966
tbr,wire_length_um,669982
