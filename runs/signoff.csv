name,figure,value
echo_part,bench_latency_cycles,20
echo_part,bench_mbist_cycles,20502
echo_part,bench_mbist_done_ns,189025
echo_part,bench_mbist_start_ns,10740.1
echo_part,bench_refresh_cycles,96
echo_part,bench_span_cycles,96
echo_part,bench_sustained_end_ns,60369.1
echo_part,bench_sustained_start_ns,10367.1
echo_part,cell_area_um2,624409
echo_part,core_area_um2,2.4236e+06
echo_part,die_area_um2,2.47416e+06
echo_part,excepted_endpoints,8
echo_part,exceptions,6
echo_part,hold_slack_ns,0.068058
echo_part,period_ns,8.6957
echo_part,power_mw,40.1469
echo_part,setup_slack_ns,0.998818
echo_part,synth_cells,19585
echo_part,timed_endpoints,32560
echo_part,wire_length_um,1.97406e+06
echo_part_135,bench_latency_cycles,21
echo_part_135,bench_mbist_cycles,20502
echo_part_135,bench_mbist_done_ns,162643
echo_part_135,bench_mbist_start_ns,10764.3
echo_part_135,bench_refresh_cycles,104
echo_part_135,bench_span_cycles,104
echo_part_135,bench_sustained_end_ns,60391.5
echo_part_135,bench_sustained_start_ns,10387.5
echo_part_135,cell_area_um2,624409
echo_part_135,core_area_um2,2.4236e+06
echo_part_135,die_area_um2,2.47416e+06
echo_part_135,excepted_endpoints,8
echo_part_135,exceptions,6
echo_part_135,hold_slack_ns,0.068058
echo_part_135,period_ns,7.4074
echo_part_135,power_mw,40.1355
echo_part_135,setup_slack_ns,0.22529
echo_part_135,synth_cells,19585
echo_part_135,timed_endpoints,32560
echo_part_135,wire_length_um,1.97406e+06
echo_top,bench_latency_cycles,20
echo_top,bench_mbist_cycles,20502
echo_top,bench_mbist_done_ns,189025
echo_top,bench_mbist_start_ns,10740.1
echo_top,bench_refresh_cycles,96
echo_top,bench_span_cycles,96
echo_top,bench_sustained_end_ns,60369.1
echo_top,bench_sustained_start_ns,10367.1
echo_top,cell_area_um2,314091
echo_top,core_area_um2,1.15489e+07
echo_top,die_area_um2,1.16572e+07
echo_top,excepted_endpoints,614
echo_top,exceptions,22
echo_top,hold_slack_ns,0.058182
echo_top,max_delays_ns,8
echo_top,period_ns,8.6957
echo_top,power_mw,173.645
echo_top,setup_slack_ns,1.7338
echo_top,synth_cells,5733
echo_top,timed_endpoints,15602
echo_top,wire_length_um,1.288e+06
echo_top_135,bench_latency_cycles,21
echo_top_135,bench_mbist_cycles,20502
echo_top_135,bench_mbist_done_ns,162643
echo_top_135,bench_mbist_start_ns,10764.3
echo_top_135,bench_refresh_cycles,104
echo_top_135,bench_span_cycles,104
echo_top_135,bench_sustained_end_ns,60391.5
echo_top_135,bench_sustained_start_ns,10387.5
echo_top_135,cell_area_um2,314091
echo_top_135,core_area_um2,1.15489e+07
echo_top_135,die_area_um2,1.16572e+07
echo_top_135,excepted_endpoints,614
echo_top_135,exceptions,22
echo_top_135,hold_slack_ns,0.058182
echo_top_135,max_delays_ns,6.8
echo_top_135,period_ns,7.4074
echo_top_135,power_mw,174.515
echo_top_135,setup_slack_ns,0.484303
echo_top_135,synth_cells,5733
echo_top_135,timed_endpoints,15602
echo_top_135,wire_length_um,1.288e+06
