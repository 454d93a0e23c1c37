name,figure,value
rxdsp,bench_cycles,20380
rxdsp,bench_echo_converge_cycles,1948
rxdsp,bench_payload_gbps,10.1891
rxdsp,cell_area_um2,17816.1
rxdsp,core_area_um2,33175
rxdsp,die_area_um2,34810.5
rxdsp,excepted_endpoints,140
rxdsp,exceptions,11
rxdsp,hold_slack_ns,0.004551
rxdsp,max_delays_ns,0.711
rxdsp,period_ns,0.711
rxdsp,power_mw,109.669
rxdsp,setup_slack_ns,0.030576
rxdsp,synth_cells,111249
rxdsp,timed_endpoints,79006
rxdsp,wire_length_um,634287
rxdsp_a1,bench_cycles,20380
rxdsp_a1,bench_payload_gbps,10.1891
rxdsp_a1,cell_area_um2,17816.1
rxdsp_a1,core_area_um2,33175
rxdsp_a1,die_area_um2,34810.5
rxdsp_a1,excepted_endpoints,140
rxdsp_a1,exceptions,11
rxdsp_a1,hold_slack_ns,0.004551
rxdsp_a1,max_delays_ns,0.711
rxdsp_a1,period_ns,0.711
rxdsp_a1,power_mw,109.671
rxdsp_a1,setup_slack_ns,0.030575
rxdsp_a1,synth_cells,111785
rxdsp_a1,timed_endpoints,79016
rxdsp_a1,wire_length_um,635802
