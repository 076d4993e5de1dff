name,figure,value
alrakis_tha,bench_cycles,5818
alrakis_tha,bench_measure_end_ns,55316
alrakis_tha,bench_measure_start_ns,7236
alrakis_tha,bench_queries_per_kcycle,1000
alrakis_tha,bench_queries_per_kcycle_min,1000
alrakis_tha,cell_area_um2,1.11937e+06
alrakis_tha,core_area_um2,5.16881e+06
alrakis_tha,die_area_um2,5.21894e+06
alrakis_tha,excepted_endpoints,5962
alrakis_tha,exceptions,21
alrakis_tha,hold_slack_ns,0.050604
alrakis_tha,max_delays_ns,62.115
alrakis_tha,period_ns,9.615
alrakis_tha,power_mw,258.856
alrakis_tha,setup_slack_ns,0.516184
alrakis_tha,synth_cells,65836
alrakis_tha,timed_endpoints,75079
alrakis_tha,wire_length_um,5.42769e+06
alrakis_tha_inclusive_cut,bench_cycles,5818
alrakis_tha_inclusive_cut,bench_measure_end_ns,55316
alrakis_tha_inclusive_cut,bench_measure_start_ns,7236
alrakis_tha_inclusive_cut,bench_queries_per_kcycle,1000
alrakis_tha_inclusive_cut,bench_queries_per_kcycle_min,1000
alrakis_tha_inclusive_cut,cell_area_um2,1.09081e+06
alrakis_tha_inclusive_cut,core_area_um2,5.16881e+06
alrakis_tha_inclusive_cut,die_area_um2,5.21894e+06
alrakis_tha_inclusive_cut,excepted_endpoints,5709
alrakis_tha_inclusive_cut,exceptions,21
alrakis_tha_inclusive_cut,hold_slack_ns,0.031255
alrakis_tha_inclusive_cut,max_delays_ns,62.115
alrakis_tha_inclusive_cut,period_ns,9.615
alrakis_tha_inclusive_cut,power_mw,258.993
alrakis_tha_inclusive_cut,setup_slack_ns,0.122993
alrakis_tha_inclusive_cut,synth_cells,64527
alrakis_tha_inclusive_cut,timed_endpoints,75079
alrakis_tha_inclusive_cut,wire_length_um,5.4491e+06
