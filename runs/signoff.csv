name,figure,value
cxl_rx,bench_cycles,3788
cxl_rx,bench_issued_per_kcycle,2000
cxl_rx,bench_max_request_latency_ps,10750
cxl_rx,bench_max_response_latency_ps,7750
cxl_rx,bench_port_requests_per_kcycle,1000
cxl_rx,cell_area_um2,11236.7
cxl_rx,core_area_um2,202785
cxl_rx,die_area_um2,205325
cxl_rx,excepted_endpoints,1912
cxl_rx,exceptions,20
cxl_rx,hold_slack_ns,-0.056321
cxl_rx,max_delays_ns,17.875
cxl_rx,period_ns,1.25
cxl_rx,power_mw,167.771
cxl_rx,setup_slack_ns,0.011214
cxl_rx,synth_cells,55814
cxl_rx,timed_endpoints,67374
cxl_rx,wire_length_um,1.35853e+06
cxl_rx_port,bench_cycles,3788
cxl_rx_port,bench_issued_per_kcycle,2000
cxl_rx_port,bench_max_request_latency_ps,10750
cxl_rx_port,bench_max_response_latency_ps,7750
cxl_rx_port,bench_port_requests_per_kcycle,1000
cxl_rx_port,cell_area_um2,4414.15
cxl_rx_port,core_area_um2,7112.34
cxl_rx_port,die_area_um2,7488.86
cxl_rx_port,excepted_endpoints,1132
cxl_rx_port,exceptions,18
cxl_rx_port,hold_slack_ns,0.005624
cxl_rx_port,max_delays_ns,2.875
cxl_rx_port,period_ns,1.25
cxl_rx_port,power_mw,8.09538
cxl_rx_port,setup_slack_ns,0.028091
cxl_rx_port,synth_cells,27063
cxl_rx_port,timed_endpoints,25086
cxl_rx_port,wire_length_um,136297
