name,figure,value
rxdsp,bench_cycles,20380
rxdsp,bench_echo_converge_cycles,1948
rxdsp,bench_payload_gbps,10.1891
rxdsp,cell_area_um2,17704.5
rxdsp,core_area_um2,33175
rxdsp,die_area_um2,34810.5
rxdsp,excepted_endpoints,140
rxdsp,exceptions,11
rxdsp,hold_slack_ns,0.004138
rxdsp,max_delays_ns,0.711
rxdsp,period_ns,0.711
rxdsp,power_mw,107.391
rxdsp,setup_slack_ns,0.017029
rxdsp,synth_cells,111093
rxdsp,timed_endpoints,79006
rxdsp,wire_length_um,616568
rxdsp_a1,bench_cycles,20380
rxdsp_a1,bench_payload_gbps,10.1891
rxdsp_a1,cell_area_um2,17704.5
rxdsp_a1,core_area_um2,33175
rxdsp_a1,die_area_um2,34810.5
rxdsp_a1,excepted_endpoints,140
rxdsp_a1,exceptions,11
rxdsp_a1,hold_slack_ns,0.004138
rxdsp_a1,max_delays_ns,0.711
rxdsp_a1,period_ns,0.711
rxdsp_a1,power_mw,107.393
rxdsp_a1,setup_slack_ns,0.017029
rxdsp_a1,synth_cells,111376
rxdsp_a1,timed_endpoints,79016
rxdsp_a1,wire_length_um,617539
