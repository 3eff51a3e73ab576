name,figure,value
kamacite_biu,bench_collide_fab_clocks_per_line_in,2.828
kamacite_biu,bench_collide_fab_clocks_per_line_out,3.25
kamacite_biu,bench_collide_fab_clocks_per_request_in,2.004
kamacite_biu,bench_collide_fab_clocks_per_request_out,1.982
kamacite_biu,bench_fab_clocks_per_line_in,2
kamacite_biu,bench_fab_clocks_per_line_out,2.002
kamacite_biu,bench_fab_clocks_per_request_in,2
kamacite_biu,bench_fab_clocks_per_request_out,1.179
kamacite_biu,bench_probe_latency_core_clocks,6
kamacite_biu,bench_snoop_result_latency_fab_clocks,5
kamacite_biu,cell_area_um2,17743.8
kamacite_biu,core_area_um2,46190.6
kamacite_biu,die_area_um2,47123.7
kamacite_biu,excepted_endpoints,10904
kamacite_biu,exceptions,24
kamacite_biu,hold_slack_ns,0.000968
kamacite_biu,max_delays_ns,12.661
kamacite_biu,period_ns,1.111
kamacite_biu,power_mw,103.014
kamacite_biu,setup_slack_ns,0.007758
kamacite_biu,synth_cells,107418
kamacite_biu,timed_endpoints,153572
kamacite_biu,wire_length_um,869050
