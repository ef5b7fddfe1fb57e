name,figure,value
abacus_lbm,bench_cascade_depth,8
abacus_lbm,bench_cycles,5491
abacus_lbm,bench_site_updates_per_cycle,6.997
abacus_lbm,bench_workload_end_ns,5248
abacus_lbm,cell_area_um2,2634.27
abacus_lbm,core_area_um2,66746.3
abacus_lbm,die_area_um2,67074.3
abacus_lbm,excepted_endpoints,268
abacus_lbm,exceptions,11
abacus_lbm,hold_slack_ns,0.002435
abacus_lbm,max_delays_ns,5.415
abacus_lbm,period_ns,0.943
abacus_lbm,power_mw,317.83
abacus_lbm,setup_slack_ns,0.055629
abacus_lbm,site_updates_of_peak,0.999571
abacus_lbm,synth_cells,10049
abacus_lbm,timed_endpoints,26302
abacus_lbm,wire_length_um,267103
abacus_lbm-fast,bench_cascade_depth,8
abacus_lbm-fast,bench_cycles,5509
abacus_lbm-fast,bench_site_updates_per_cycle,6.997
abacus_lbm-fast,bench_workload_end_ns,4643
abacus_lbm-fast,cell_area_um2,2705.48
abacus_lbm-fast,core_area_um2,66746.3
abacus_lbm-fast,die_area_um2,67074.3
abacus_lbm-fast,energy_pj_per_site_update,43.931
abacus_lbm-fast,excepted_endpoints,268
abacus_lbm-fast,exceptions,11
abacus_lbm-fast,hold_slack_ns,0.009753
abacus_lbm-fast,max_delays_ns,5.25
abacus_lbm-fast,period_ns,0.833
abacus_lbm-fast,power_mw,368.862
abacus_lbm-fast,setup_slack_ns,0.017396
abacus_lbm-fast,site_updates_of_peak,0.999571
abacus_lbm-fast,synth_cells,9974
abacus_lbm-fast,timed_endpoints,26302
abacus_lbm-fast,wire_length_um,261314
abacus_lbm-metal,bench_cascade_depth,8
abacus_lbm-metal,bench_cycles,5491
abacus_lbm-metal,bench_site_updates_per_cycle,6.997
abacus_lbm-metal,bench_workload_end_ns,5248
abacus_lbm-metal,cell_area_um2,2634.27
abacus_lbm-metal,core_area_um2,66746.3
abacus_lbm-metal,die_area_um2,67074.3
abacus_lbm-metal,excepted_endpoints,268
abacus_lbm-metal,exceptions,11
abacus_lbm-metal,hold_slack_ns,0.002434
abacus_lbm-metal,max_delays_ns,5.415
abacus_lbm-metal,period_ns,0.943
abacus_lbm-metal,power_mw,317.83
abacus_lbm-metal,setup_slack_ns,0.055629
abacus_lbm-metal,site_updates_of_peak,0.999571
abacus_lbm-metal,synth_cells,10048
abacus_lbm-metal,timed_endpoints,26302
abacus_lbm-metal,wire_length_um,267146
abacus_lbm-n6,bench_cascade_depth,6
abacus_lbm-n6,bench_cycles,5215
abacus_lbm-n6,bench_site_updates_per_cycle,5.438
abacus_lbm-n6,bench_workload_end_ns,4988
abacus_lbm-n6,cell_area_um2,2564.16
abacus_lbm-n6,core_area_um2,50985.4
abacus_lbm-n6,die_area_um2,51236
abacus_lbm-n6,energy_pj_per_site_update,42.6848
abacus_lbm-n6,excepted_endpoints,268
abacus_lbm-n6,exceptions,11
abacus_lbm-n6,hold_slack_ns,0.003278
abacus_lbm-n6,max_delays_ns,5.415
abacus_lbm-n6,period_ns,0.943
abacus_lbm-n6,power_mw,246.047
abacus_lbm-n6,setup_slack_ns,0.068178
abacus_lbm-n6,site_updates_of_peak,1.00009
abacus_lbm-n6,synth_cells,9924
abacus_lbm-n6,timed_endpoints,22978
abacus_lbm-n6,wire_length_um,220151
abacus_lbm-progress,bench_cascade_depth,8
abacus_lbm-progress,bench_cycles,5491
abacus_lbm-progress,bench_site_updates_per_cycle,6.997
abacus_lbm-progress,bench_workload_end_ns,5248
abacus_lbm-progress,cell_area_um2,2648.95
abacus_lbm-progress,core_area_um2,66746.3
abacus_lbm-progress,die_area_um2,67074.3
abacus_lbm-progress,excepted_endpoints,268
abacus_lbm-progress,exceptions,11
abacus_lbm-progress,hold_slack_ns,0.010489
abacus_lbm-progress,max_delays_ns,5.415
abacus_lbm-progress,period_ns,0.943
abacus_lbm-progress,power_mw,318.052
abacus_lbm-progress,setup_slack_ns,0.024041
abacus_lbm-progress,site_updates_of_peak,0.999571
abacus_lbm-progress,synth_cells,10052
abacus_lbm-progress,timed_endpoints,26222
abacus_lbm-progress,wire_length_um,281230
collide_tile,bench_cycles,4367
collide_tile,bench_site_updates_per_cycle,1
collide_tile,bench_workload_end_ns,4136
collide_tile,cell_area_um2,2936.32
collide_tile,core_area_um2,4703.22
collide_tile,die_area_um2,4852.52
collide_tile,excepted_endpoints,0
collide_tile,exceptions,2
collide_tile,hold_slack_ns,0.009917
collide_tile,period_ns,0.943
collide_tile,power_mw,13.7816
collide_tile,setup_slack_ns,0.024585
collide_tile,synth_cells,18094
collide_tile,timed_endpoints,13504
collide_tile,wire_length_um,114041
collide_tile-fast,bench_cycles,4367
collide_tile-fast,bench_site_updates_per_cycle,1
collide_tile-fast,bench_workload_end_ns,3654
collide_tile-fast,cell_area_um2,3176.43
collide_tile-fast,core_area_um2,4703.22
collide_tile-fast,die_area_um2,4852.52
collide_tile-fast,excepted_endpoints,0
collide_tile-fast,exceptions,2
collide_tile-fast,hold_slack_ns,0.009559
collide_tile-fast,period_ns,0.833
collide_tile-fast,power_mw,16.6973
collide_tile-fast,setup_slack_ns,0.021799
collide_tile-fast,synth_cells,20162
collide_tile-fast,timed_endpoints,13504
collide_tile-fast,wire_length_um,119030
