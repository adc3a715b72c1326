name,figure,value
prs_beam,bench_latency_cycles,7
prs_beam,bench_samples_per_cycle,1
prs_beam,bench_weight_refresh_cycles,256
prs_beam,bench_workload_end_ns,374116
prs_beam,bench_workload_start_ns,358719
prs_beam,cell_area_um2,532390
prs_beam,core_area_um2,1.50354e+06
prs_beam,die_area_um2,1.55644e+06
prs_beam,excepted_endpoints,0
prs_beam,exceptions,4
prs_beam,hold_slack_ns,0.057748
prs_beam,period_ns,7.518
prs_beam,power_mw,20.8996
prs_beam,setup_slack_ns,0.115879
prs_beam,synth_cells,19278
prs_beam,timed_endpoints,46296
prs_beam,wire_length_um,1.74264e+06
