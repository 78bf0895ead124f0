name,figure,value
route_computer,bench_latency_cycles,12
route_computer,bench_measure_end_ns,4224.5
route_computer,bench_measure_start_ns,1378.8
route_computer,bench_route_rate,0.8753
route_computer,cell_area_um2,6152.1
route_computer,core_area_um2,24984.7
route_computer,die_area_um2,25962.8
route_computer,excepted_endpoints,8
route_computer,exceptions,6
route_computer,hold_slack_ns,0.012552
route_computer,logic_power_mw,22.4428
route_computer,max_delays_ns,10.889
route_computer,period_ns,0.889
route_computer,power_mw,61.1569
route_computer,setup_slack_ns,0.020052
route_computer,synth_cells,40623
route_computer,timed_endpoints,23404
route_computer,wire_length_um,497662
