name,figure,value
raglan_elr,bench_lanes,16
raglan_elr,bench_update_cycles,6237
raglan_elr,bench_update_latency,6318
raglan_elr,cell_area_um2,2.17181e+06
raglan_elr,core_area_um2,4.233e+06
raglan_elr,die_area_um2,4.30386e+06
raglan_elr,excepted_endpoints,59538
raglan_elr,exceptions,29
raglan_elr,hold_slack_ns,0.110044
raglan_elr,max_delays_ns,66.666
raglan_elr,period_ns,6.666
raglan_elr,power_mw,81.1558
raglan_elr,setup_slack_ns,0.606498
raglan_elr,synth_cells,100660
raglan_elr,timed_endpoints,131909
raglan_elr,update_throughput,99792
raglan_elr,wire_length_um,7.06646e+06
