name,figure,value
raglan_elr,bench_lanes,16
raglan_elr,bench_update_cycles,6237
raglan_elr,bench_update_latency,6318
raglan_elr,cell_area_um2,1.96661e+06
raglan_elr,core_area_um2,4.233e+06
raglan_elr,die_area_um2,4.30386e+06
raglan_elr,excepted_endpoints,60438
raglan_elr,exceptions,29
raglan_elr,hold_slack_ns,0.009281
raglan_elr,max_delays_ns,66.666
raglan_elr,period_ns,6.666
raglan_elr,power_mw,54.5166
raglan_elr,setup_slack_ns,0.343266
raglan_elr,synth_cells,97966
raglan_elr,timed_endpoints,132463
raglan_elr,update_throughput,99792
raglan_elr,wire_length_um,6.75923e+06
raglan_elr_eco,bench_lanes,16
raglan_elr_eco,bench_update_cycles,6237
raglan_elr_eco,bench_update_latency,6318
raglan_elr_eco,cell_area_um2,1.95681e+06
raglan_elr_eco,core_area_um2,4.233e+06
raglan_elr_eco,die_area_um2,4.30386e+06
raglan_elr_eco,excepted_endpoints,59572
raglan_elr_eco,exceptions,29
raglan_elr_eco,hold_slack_ns,0.029875
raglan_elr_eco,max_delays_ns,66.666
raglan_elr_eco,period_ns,6.666
raglan_elr_eco,power_mw,71.0939
raglan_elr_eco,setup_slack_ns,0.312428
raglan_elr_eco,synth_cells,102015
raglan_elr_eco,timed_endpoints,131993
raglan_elr_eco,update_throughput,99792
raglan_elr_eco,wire_length_um,6.85842e+06
