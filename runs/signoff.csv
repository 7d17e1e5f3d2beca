name,figure,value
efpga_tile,bench_cfg_stall_cycles,0
efpga_tile,bench_cycles,1952
efpga_tile,bench_idle_end_ns,11915.3
efpga_tile,bench_idle_start_ns,5683.3
efpga_tile,bench_virus_end_ns,7775.3
efpga_tile,bench_virus_start_ns,5691.3
efpga_tile,cell_area_um2,5922.28
efpga_tile,core_area_um2,9039.16
efpga_tile,die_area_um2,9480.65
efpga_tile,excepted_endpoints,7894
efpga_tile,exceptions,20
efpga_tile,hold_slack_ns,0.010128
efpga_tile,max_delays_ns,14.952
efpga_tile,period_ns,0.952
efpga_tile,power_mw,17.7156
efpga_tile,setup_slack_ns,0.006428
efpga_tile,synth_cells,41172
efpga_tile,timed_endpoints,27185
efpga_tile,wire_length_um,227196
efpga_top,bench_cfg_stall_cycles,0
efpga_top,bench_cycles,1952
efpga_top,bench_idle_end_ns,11915.3
efpga_top,bench_idle_start_ns,5683.3
efpga_top,bench_virus_end_ns,7775.3
efpga_top,bench_virus_start_ns,5691.3
efpga_top,cell_area_um2,818.871
efpga_top,core_area_um2,99989.2
efpga_top,die_area_um2,101360
efpga_top,excepted_endpoints,4809
efpga_top,exceptions,13
efpga_top,hold_slack_ns,0.01007
efpga_top,max_delays_ns,14.952
efpga_top,multicycles,3
efpga_top,period_ns,0.952
efpga_top,power_mw,144.666
efpga_top,setup_slack_ns,0.045392
efpga_top,synth_cells,3161
efpga_top,timed_endpoints,7985
efpga_top,wire_length_um,142864
