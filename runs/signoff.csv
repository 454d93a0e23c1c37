name,figure,value
rxdsp,bench_cycles,20380
rxdsp,bench_echo_converge_cycles,1948
rxdsp,bench_payload_gbps,10.1891
rxdsp,cell_area_um2,17671.6
rxdsp,core_area_um2,33175
rxdsp,die_area_um2,34810.5
rxdsp,excepted_endpoints,140
rxdsp,exceptions,11
rxdsp,hold_slack_ns,0.004517
rxdsp,max_delays_ns,0.711
rxdsp,period_ns,0.711
rxdsp,power_mw,300.807
rxdsp,setup_slack_ns,0.01185
rxdsp,synth_cells,111155
rxdsp,timed_endpoints,78598
rxdsp,wire_length_um,623726
rxdsp_a1,bench_cycles,20380
rxdsp_a1,bench_payload_gbps,10.1891
rxdsp_a1,cell_area_um2,17671.6
rxdsp_a1,core_area_um2,33175
rxdsp_a1,die_area_um2,34810.5
rxdsp_a1,excepted_endpoints,140
rxdsp_a1,exceptions,11
rxdsp_a1,hold_slack_ns,0.004532
rxdsp_a1,max_delays_ns,0.711
rxdsp_a1,period_ns,0.711
rxdsp_a1,power_mw,300.808
rxdsp_a1,setup_slack_ns,0.011749
rxdsp_a1,synth_cells,111321
rxdsp_a1,timed_endpoints,78608
rxdsp_a1,wire_length_um,625079
