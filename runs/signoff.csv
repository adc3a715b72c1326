name,figure,value
prs_beam,bench_latency_cycles,7
prs_beam,bench_samples_per_cycle,1
prs_beam,bench_weight_refresh_cycles,256
prs_beam,bench_workload_end_ns,374116
prs_beam,bench_workload_start_ns,358719
prs_beam,cell_area_um2,533758
prs_beam,core_area_um2,1.50354e+06
prs_beam,die_area_um2,1.55644e+06
prs_beam,excepted_endpoints,0
prs_beam,exceptions,4
prs_beam,hold_slack_ns,0.076557
prs_beam,period_ns,7.518
prs_beam,power_mw,21.8898
prs_beam,setup_slack_ns,0.075338
prs_beam,synth_cells,19324
prs_beam,timed_endpoints,46296
prs_beam,wire_length_um,1.76978e+06
prs_top,bench_latency_cycles,7
prs_top,bench_samples_per_cycle,1
prs_top,bench_weight_refresh_cycles,256
prs_top,bench_workload_end_ns,374116
prs_top,bench_workload_start_ns,358719
prs_top,cell_area_um2,186831
prs_top,core_area_um2,8.12689e+06
prs_top,die_area_um2,8.30034e+06
prs_top,excepted_endpoints,6026
prs_top,exceptions,15
prs_top,hold_slack_ns,0.07179
prs_top,max_delays_ns,7.5
prs_top,period_ns,7.518
prs_top,power_mw,107.571
prs_top,setup_slack_ns,0.156157
prs_top,synth_cells,4866
prs_top,timed_endpoints,18034
prs_top,wire_length_um,1.58681e+06
