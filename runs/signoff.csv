name,figure,value
echo_part,bench_latency_cycles,20
echo_part,bench_refresh_cycles,96
echo_part,bench_span_cycles,96
echo_part,bench_sustained_end_ns,60369.1
echo_part,bench_sustained_start_ns,10367.1
echo_part,cell_area_um2,598295
echo_part,core_area_um2,2.38217e+06
echo_part,die_area_um2,2.43216e+06
echo_part,excepted_endpoints,8
echo_part,exceptions,6
echo_part,hold_slack_ns,0.071968
echo_part,period_ns,8.6957
echo_part,power_mw,39.7836
echo_part,setup_slack_ns,1.1813
echo_part,synth_cells,19400
echo_part,timed_endpoints,31186
echo_part,wire_length_um,1.82275e+06
echo_part_135,bench_latency_cycles,21
echo_part_135,bench_refresh_cycles,104
echo_part_135,bench_span_cycles,104
echo_part_135,bench_sustained_end_ns,60391.5
echo_part_135,bench_sustained_start_ns,10387.5
echo_part_135,cell_area_um2,598295
echo_part_135,core_area_um2,2.38217e+06
echo_part_135,die_area_um2,2.43216e+06
echo_part_135,excepted_endpoints,8
echo_part_135,exceptions,6
echo_part_135,hold_slack_ns,0.071968
echo_part_135,period_ns,7.4074
echo_part_135,power_mw,39.7528
echo_part_135,setup_slack_ns,0.247016
echo_part_135,synth_cells,19400
echo_part_135,timed_endpoints,31186
echo_part_135,wire_length_um,1.82275e+06
echo_top,bench_latency_cycles,20
echo_top,bench_refresh_cycles,96
echo_top,bench_span_cycles,96
echo_top,bench_sustained_end_ns,60369.1
echo_top,bench_sustained_start_ns,10367.1
echo_top,cell_area_um2,297315
echo_top,core_area_um2,1.13774e+07
echo_top,die_area_um2,1.14852e+07
echo_top,excepted_endpoints,606
echo_top,exceptions,17
echo_top,hold_slack_ns,0.090384
echo_top,max_delays_ns,8
echo_top,period_ns,8.6957
echo_top,power_mw,172.144
echo_top,setup_slack_ns,1.50693
echo_top,synth_cells,5709
echo_top,timed_endpoints,15566
echo_top,wire_length_um,1.40601e+06
echo_top_135,bench_latency_cycles,21
echo_top_135,bench_refresh_cycles,104
echo_top_135,bench_span_cycles,104
echo_top_135,bench_sustained_end_ns,60391.5
echo_top_135,bench_sustained_start_ns,10387.5
echo_top_135,cell_area_um2,297315
echo_top_135,core_area_um2,1.13774e+07
echo_top_135,die_area_um2,1.14852e+07
echo_top_135,excepted_endpoints,606
echo_top_135,exceptions,17
echo_top_135,hold_slack_ns,0.090384
echo_top_135,max_delays_ns,6.8
echo_top_135,period_ns,7.4074
echo_top_135,power_mw,172.945
echo_top_135,setup_slack_ns,0.257434
echo_top_135,synth_cells,5709
echo_top_135,timed_endpoints,15566
echo_top_135,wire_length_um,1.40601e+06
