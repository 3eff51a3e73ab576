name,figure,value
kamacite_biu,bench_fab_clocks_per_line_in,2.924
kamacite_biu,bench_fab_clocks_per_line_out,3.421
kamacite_biu,bench_fab_clocks_per_request_in,2
kamacite_biu,bench_fab_clocks_per_request_out,2.013
kamacite_biu,bench_probe_latency_core_clocks,6
kamacite_biu,bench_snoop_result_latency_fab_clocks,6
kamacite_biu,cell_area_um2,12732.6
kamacite_biu,core_area_um2,33907.5
kamacite_biu,die_area_um2,34707.7
kamacite_biu,excepted_endpoints,3776
kamacite_biu,exceptions,24
kamacite_biu,hold_slack_ns,0.000192
kamacite_biu,max_delays_ns,12.661
kamacite_biu,period_ns,1.111
kamacite_biu,power_mw,92.7084
kamacite_biu,setup_slack_ns,0.033151
kamacite_biu,synth_cells,75047
kamacite_biu,timed_endpoints,112603
kamacite_biu,wire_length_um,571335
