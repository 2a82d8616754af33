name,figure,value
sru,bench_dec_latency_cycles,2
sru,bench_interior_latency_cycles,50
sru,bench_pixel_interval_cycles,9
sru,bench_quad_latency_cycles,50
sru,cell_area_um2,11752.2
sru,core_area_um2,65419.2
sru,die_area_um2,67996.5
sru,excepted_endpoints,1618
sru,exceptions,19
sru,hold_slack_ns,0.003028
sru,max_delays_ns,10.943
sru,period_ns,0.943
sru,power_mw,74.07
sru,setup_slack_ns,0.005159
sru,synth_cells,66470
sru,timed_endpoints,44294
sru,wire_length_um,703895
