name,figure,value
huacho_ccf,bench_idle_from_ns,7568
huacho_ccf,bench_idle_to_ns,27568
huacho_ccf,bench_runs_per_us,57.27
huacho_ccf,bench_sustained_from_ns,2555
huacho_ccf,bench_sustained_runs_per_us,49.53
huacho_ccf,bench_sustained_to_ns,29140
huacho_ccf,bench_virus_from_ns,7331
huacho_ccf,bench_virus_to_ns,17331
huacho_ccf,cell_area_um2,1.72511e+06
huacho_ccf,core_area_um2,4.60978e+06
huacho_ccf,die_area_um2,8.60413e+06
huacho_ccf,excepted_endpoints,14480
huacho_ccf,exceptions,37
huacho_ccf,hold_slack_ns,0.081031
huacho_ccf,max_delays_ns,24
huacho_ccf,multicycles,3
huacho_ccf,period_ns,8.6955
huacho_ccf,power_mw,138.251
huacho_ccf,setup_slack_ns,0.413584
huacho_ccf,synth_cells,65642
huacho_ccf,timed_endpoints,197352
huacho_ccf,wire_length_um,6.0424e+06
