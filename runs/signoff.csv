name,figure,value
bhs_dec,bench_codeword_cycles,2273
bhs_dec,bench_iteration_cycles,465
bhs_dec,cell_area_um2,12426.8
bhs_dec,core_area_um2,37791.4
bhs_dec,die_area_um2,39489.6
bhs_dec,excepted_endpoints,326
bhs_dec,exceptions,6
bhs_dec,hold_slack_ns,0.00612
bhs_dec,period_ns,1.111
bhs_dec,power_mw,144.639
bhs_dec,setup_slack_ns,0.008376
bhs_dec,synth_cells,64952
bhs_dec,timed_endpoints,53273
bhs_dec,wire_length_um,678188
bhs_top,bench_codeword_interval,569
bhs_top,cell_area_um2,4913.08
bhs_top,core_area_um2,306440
bhs_top,die_area_um2,311376
bhs_top,excepted_endpoints,462
bhs_top,exceptions,10
bhs_top,hold_slack_ns,0.0042
bhs_top,max_delays_ns,11.111
bhs_top,period_ns,1.111
bhs_top,power_mw,597.211
bhs_top,setup_slack_ns,0.006946
bhs_top,synth_cells,18205
bhs_top,timed_endpoints,22815
bhs_top,wire_length_um,466745
