name,figure,value
rsm,bench_egress_gbps,115.21
rsm,bench_idle_end_ns,23204.9
rsm,bench_idle_start_ns,985.1
rsm,bench_latency_cycles,12
rsm,bench_line_gbps,115.21
rsm,bench_load_end_ns,19875.2
rsm,bench_load_start_ns,704.7
rsm,cell_area_um2,10985.5
rsm,core_area_um2,59420.9
rsm,die_area_um2,61537
rsm,die_aspect,1.58919
rsm,excepted_endpoints,476
rsm,exceptions,14
rsm,hold_slack_ns,-0.026252
rsm,max_delays_ns,11.111
rsm,period_ns,1.111
rsm,power_mw,108.234
rsm,setup_slack_ns,-0.130917
rsm,synth_cells,58550
rsm,timed_endpoints,83096
rsm,wire_length_um,962645
rsm_respin,bench_egress_gbps,115.21
rsm_respin,bench_idle_end_ns,23204.9
rsm_respin,bench_idle_start_ns,985.1
rsm_respin,bench_latency_cycles,12
rsm_respin,bench_line_gbps,115.21
rsm_respin,bench_load_end_ns,19875.2
rsm_respin,bench_load_start_ns,704.7
rsm_respin,cell_area_um2,10985.5
rsm_respin,core_area_um2,59420.9
rsm_respin,die_area_um2,61537
rsm_respin,die_aspect,1.58919
rsm_respin,excepted_endpoints,500
rsm_respin,exceptions,14
rsm_respin,hold_slack_ns,-0.016835
rsm_respin,max_delays_ns,11.111
rsm_respin,period_ns,1.111
rsm_respin,power_mw,108.236
rsm_respin,setup_slack_ns,-0.159582
rsm_respin,synth_cells,59330
rsm_respin,timed_endpoints,83111
rsm_respin,wire_length_um,965437
