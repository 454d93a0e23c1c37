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
