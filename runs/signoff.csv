name,figure,value
macsec_ingress,bench_aes256_mbps,3244.1
macsec_ingress,bench_shared_prefix_latency_cycles,14
macsec_ingress,bench_verdict_latency_cycles,14
macsec_ingress,bench_workload_end_ns,141926
macsec_ingress,bench_workload_start_ns,71675
macsec_ingress,cell_area_um2,1.79365e+06
macsec_ingress,core_area_um2,5.41816e+06
macsec_ingress,die_area_um2,6.03564e+06
macsec_ingress,die_aspect,1.30014
macsec_ingress,excepted_endpoints,26222
macsec_ingress,exceptions,19
macsec_ingress,hold_slack_ns,0.04994
macsec_ingress,max_delays_ns,24.51
macsec_ingress,multicycles,3
macsec_ingress,period_ns,8.51
macsec_ingress,power_mw,205.074
macsec_ingress,setup_slack_ns,0.059104
macsec_ingress,synth_cells,75147
macsec_ingress,timed_endpoints,91951
macsec_ingress,wire_length_um,8.01543e+06
