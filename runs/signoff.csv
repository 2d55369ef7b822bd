name,figure,value
fec_analyzer,bench_flit_interval_cycles,2
fec_analyzer,bench_latency_cycles,8.5
fec_analyzer,cell_area_um2,20479
fec_analyzer,core_area_um2,57831
fec_analyzer,die_area_um2,59945.5
fec_analyzer,excepted_endpoints,282
fec_analyzer,exceptions,19
fec_analyzer,hold_slack_ns,0.001961
fec_analyzer,max_delays_ns,15
fec_analyzer,period_ns,1
fec_analyzer,power_mw,147.049
fec_analyzer,setup_slack_ns,0.008766
fec_analyzer,synth_cells,110536
fec_analyzer,timed_endpoints,88848
fec_analyzer,wire_length_um,1.3892e+06
