name,figure,value
raglan_elr,bench_lanes,16
raglan_elr,bench_update_cycles,6237
raglan_elr,bench_update_latency,6318
raglan_elr,cell_area_um2,1.94229e+06
raglan_elr,core_area_um2,4.233e+06
raglan_elr,die_area_um2,4.30386e+06
raglan_elr,excepted_endpoints,59572
raglan_elr,exceptions,29
raglan_elr,hold_slack_ns,0.029399
raglan_elr,max_delays_ns,66.666
raglan_elr,period_ns,6.666
raglan_elr,power_mw,71.0157
raglan_elr,setup_slack_ns,0.310641
raglan_elr,synth_cells,101297
raglan_elr,timed_endpoints,131993
raglan_elr,update_throughput,99792
raglan_elr,wire_length_um,6.7885e+06
