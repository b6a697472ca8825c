name,figure,value
sika_tg,bench_clocks_per_kvector,3986
sika_tg,bench_fail_bus_clocks,2
sika_tg,bench_kvector_from_ns,67134
sika_tg,bench_kvector_to_ns,114966
sika_tg,bench_vector_to_edge_clocks,15
sika_tg,cell_area_um2,252468
sika_tg,core_area_um2,4.87176e+06
sika_tg,die_area_um2,4.92007e+06
sika_tg,excepted_endpoints,504
sika_tg,exceptions,22
sika_tg,hold_slack_ns,0.056262
sika_tg,max_delays_ns,82
sika_tg,period_ns,12
sika_tg,power_mw,77.6
sika_tg,setup_slack_ns,1.00624
sika_tg,synth_cells,11533
sika_tg,timed_endpoints,12217
sika_tg,wire_length_um,1.90541e+06
sika_tg-eco1,bench_clocks_per_kvector,3986
sika_tg-eco1,bench_fail_bus_clocks,2
sika_tg-eco1,bench_kvector_from_ns,67134
sika_tg-eco1,bench_kvector_to_ns,114966
sika_tg-eco1,bench_vector_to_edge_clocks,15
sika_tg-eco1,cell_area_um2,223911
sika_tg-eco1,core_area_um2,4.87176e+06
sika_tg-eco1,die_area_um2,4.92007e+06
sika_tg-eco1,excepted_endpoints,712
sika_tg-eco1,exceptions,26
sika_tg-eco1,hold_slack_ns,0.063256
sika_tg-eco1,max_delays_ns,82
sika_tg-eco1,period_ns,12
sika_tg-eco1,power_mw,93.8805
sika_tg-eco1,setup_slack_ns,0.029733
sika_tg-eco1,synth_cells,8605
sika_tg-eco1,timed_endpoints,12013
sika_tg-eco1,wire_length_um,1.80774e+06
sika_tg-eco2,bench_clocks_per_kvector,3986
sika_tg-eco2,bench_fail_bus_clocks,2
sika_tg-eco2,bench_kvector_from_ns,67134
sika_tg-eco2,bench_kvector_to_ns,114966
sika_tg-eco2,bench_vector_to_edge_clocks,15
sika_tg-eco2,cell_area_um2,239884
sika_tg-eco2,core_area_um2,4.87176e+06
sika_tg-eco2,die_area_um2,4.92007e+06
sika_tg-eco2,excepted_endpoints,712
sika_tg-eco2,exceptions,22
sika_tg-eco2,hold_slack_ns,0.058752
sika_tg-eco2,max_delays_ns,82
sika_tg-eco2,period_ns,12
sika_tg-eco2,power_mw,96.1849
sika_tg-eco2,setup_slack_ns,0.916106
sika_tg-eco2,synth_cells,11510
sika_tg-eco2,timed_endpoints,12202
sika_tg-eco2,wire_length_um,1.87606e+06
tg_channel,bench_clocks_per_kvector,3986
tg_channel,bench_fail_bus_clocks,2
tg_channel,bench_kvector_from_ns,67134
tg_channel,bench_kvector_to_ns,114966
tg_channel,bench_vector_to_edge_clocks,15
tg_channel,cell_area_um2,264386
tg_channel,core_area_um2,519438
tg_channel,die_area_um2,534753
tg_channel,excepted_endpoints,0
tg_channel,exceptions,4
tg_channel,hold_slack_ns,0.080332
tg_channel,period_ns,12
tg_channel,power_mw,9.42012
tg_channel,setup_slack_ns,0.213421
tg_channel,synth_cells,25179
tg_channel,timed_endpoints,15162
tg_channel,wire_length_um,934756
