name,figure,value
pfe,bench_accept_per_kcycle,1000
pfe,bench_fill_per_kcycle,125
pfe,bench_lookup_cycles,6
pfe,bench_stream_end_ns,13902
pfe,bench_stream_start_ns,9638
pfe,cell_area_um2,10621.4
pfe,core_area_um2,52165.2
pfe,die_area_um2,54183.8
pfe,excepted_endpoints,1380
pfe,exceptions,59
pfe,hold_slack_ns,0.002297
pfe,max_delays_ns,1.06667
pfe,period_ns,1.06667
pfe,power_mw,57.6771
pfe,setup_slack_ns,0.028696
pfe,synth_cells,65605
pfe,timed_endpoints,107648
pfe,wire_length_um,725155
