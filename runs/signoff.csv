name,figure,value
montijo_orx,bench_correlations_per_dump,24
montijo_orx,bench_restart_integrations,1.439
montijo_orx,bench_samples_per_cycle,2
montijo_orx,bench_stop_restart_cycles,23951
montijo_orx,cell_area_um2,681026
montijo_orx,core_area_um2,6.01191e+06
montijo_orx,die_area_um2,6.04177e+06
montijo_orx,excepted_endpoints,1054
montijo_orx,exceptions,10
montijo_orx,hold_slack_ns,0.050711
montijo_orx,max_delays_ns,7
montijo_orx,period_ns,8.333
montijo_orx,power_mw,48.637
montijo_orx,setup_slack_ns,0.183493
montijo_orx,synth_cells,21976
montijo_orx,timed_endpoints,27935
montijo_orx,wire_length_um,2.17318e+06
orx_channel,bench_correlations_per_dump,24
orx_channel,bench_restart_integrations,1.439
orx_channel,bench_samples_per_cycle,2
orx_channel,bench_stop_restart_cycles,23951
orx_channel,cell_area_um2,415209
orx_channel,core_area_um2,1.13393e+06
orx_channel,die_area_um2,1.15056e+06
orx_channel,excepted_endpoints,16
orx_channel,exceptions,6
orx_channel,hold_slack_ns,0.02501
orx_channel,max_delays_ns,7
orx_channel,period_ns,8.333
orx_channel,power_mw,9.69375
orx_channel,setup_slack_ns,0.155265
orx_channel,synth_cells,22737
orx_channel,timed_endpoints,17330
orx_channel,wire_length_um,1.15676e+06
