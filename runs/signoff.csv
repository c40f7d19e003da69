name,figure,value
echo_part,bench_latency_cycles,16
echo_part,bench_refresh_cycles,96
echo_part,cell_area_um2,579586
echo_part,core_area_um2,2.38217e+06
echo_part,die_area_um2,2.43216e+06
echo_part,excepted_endpoints,8
echo_part,exceptions,6
echo_part,hold_slack_ns,0.069421
echo_part,period_ns,8.6957
echo_part,power_mw,20.5263
echo_part,setup_slack_ns,0.996595
echo_part,synth_cells,18658
echo_part,timed_endpoints,30638
echo_part,wire_length_um,1.73773e+06
echo_top,bench_latency_cycles,16
echo_top,bench_refresh_cycles,96
echo_top,cell_area_um2,290819
echo_top,core_area_um2,1.13774e+07
echo_top,die_area_um2,1.14852e+07
echo_top,excepted_endpoints,606
echo_top,exceptions,17
echo_top,hold_slack_ns,0.09361
echo_top,max_delays_ns,8
echo_top,period_ns,8.6957
echo_top,power_mw,96.8897
echo_top,setup_slack_ns,1.7016
echo_top,synth_cells,10475
echo_top,timed_endpoints,14046
echo_top,wire_length_um,1.33883e+06
