name,figure,value
prs_beam,bench_latency_cycles,7
prs_beam,bench_samples_per_cycle,1
prs_beam,bench_weight_refresh_cycles,256
prs_beam,bench_workload_end_ns,419111
prs_beam,bench_workload_start_ns,403714
prs_beam,cell_area_um2,541250
prs_beam,core_area_um2,1.50354e+06
prs_beam,die_area_um2,1.55644e+06
prs_beam,excepted_endpoints,0
prs_beam,exceptions,4
prs_beam,hold_slack_ns,0.073483
prs_beam,period_ns,7.518
prs_beam,power_mw,21.8528
prs_beam,setup_slack_ns,0.021608
prs_beam,synth_cells,19259
prs_beam,timed_endpoints,46305
prs_beam,wire_length_um,1.73274e+06
prs_top,bench_latency_cycles,7
prs_top,bench_samples_per_cycle,1
prs_top,bench_weight_refresh_cycles,256
prs_top,bench_workload_end_ns,419111
prs_top,bench_workload_start_ns,403714
prs_top,cell_area_um2,187629
prs_top,core_area_um2,8.12689e+06
prs_top,die_area_um2,8.30034e+06
prs_top,excepted_endpoints,5928
prs_top,exceptions,15
prs_top,hold_slack_ns,0.062347
prs_top,max_delays_ns,7.5
prs_top,period_ns,7.518
prs_top,power_mw,106.078
prs_top,setup_slack_ns,0.127975
prs_top,synth_cells,5008
prs_top,timed_endpoints,17904
prs_top,wire_length_um,1.47949e+06
