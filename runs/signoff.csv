name,figure,value
efpga_tile,bench_cfg_stall_cycles,0
efpga_tile,bench_cycles,1952
efpga_tile,bench_idle_end_ns,11915.3
efpga_tile,bench_idle_start_ns,5683.3
efpga_tile,bench_virus_end_ns,7775.3
efpga_tile,bench_virus_start_ns,5691.3
efpga_tile,cell_area_um2,5846.48
efpga_tile,core_area_um2,8966.7
efpga_tile,die_area_um2,9406.43
efpga_tile,excepted_endpoints,7892
efpga_tile,exceptions,20
efpga_tile,hold_slack_ns,0.007145
efpga_tile,max_delays_ns,14.952
efpga_tile,period_ns,0.952
efpga_tile,power_mw,18.2103
efpga_tile,setup_slack_ns,0.025175
efpga_tile,synth_cells,39346
efpga_tile,timed_endpoints,27224
efpga_tile,wire_length_um,224595
efpga_tile_1150mhz,bench_cfg_stall_cycles,0
efpga_tile_1150mhz,bench_cycles,1906
efpga_tile_1150mhz,bench_idle_end_ns,11379.3
efpga_tile_1150mhz,bench_idle_start_ns,5679.3
efpga_tile_1150mhz,bench_virus_end_ns,7595.3
efpga_tile_1150mhz,bench_virus_start_ns,5687.3
efpga_tile_1150mhz,cell_area_um2,5880.87
efpga_tile_1150mhz,core_area_um2,8966.7
efpga_tile_1150mhz,die_area_um2,9406.43
efpga_tile_1150mhz,excepted_endpoints,7896
efpga_tile_1150mhz,exceptions,20
efpga_tile_1150mhz,hold_slack_ns,0.013284
efpga_tile_1150mhz,max_delays_ns,14.869
efpga_tile_1150mhz,period_ns,0.869
efpga_tile_1150mhz,power_mw,20.6292
efpga_tile_1150mhz,setup_slack_ns,0.000107
efpga_tile_1150mhz,synth_cells,39026
efpga_tile_1150mhz,timed_endpoints,27230
efpga_tile_1150mhz,wire_length_um,225950
efpga_top,bench_cfg_stall_cycles,0
efpga_top,bench_cycles,1952
efpga_top,bench_idle_end_ns,11915.3
efpga_top,bench_idle_start_ns,5683.3
efpga_top,bench_virus_end_ns,7775.3
efpga_top,bench_virus_start_ns,5691.3
efpga_top,cell_area_um2,861.488
efpga_top,core_area_um2,99318.8
efpga_top,die_area_um2,100685
efpga_top,excepted_endpoints,4791
efpga_top,exceptions,13
efpga_top,hold_slack_ns,0.009398
efpga_top,max_delays_ns,14.952
efpga_top,multicycles,3
efpga_top,period_ns,0.952
efpga_top,power_mw,148.436
efpga_top,setup_slack_ns,0.045487
efpga_top,synth_cells,2961
efpga_top,timed_endpoints,8044
efpga_top,wire_length_um,141379
efpga_top_1150mhz,bench_cfg_stall_cycles,0
efpga_top_1150mhz,bench_cycles,1906
efpga_top_1150mhz,bench_idle_end_ns,11379.3
efpga_top_1150mhz,bench_idle_start_ns,5679.3
efpga_top_1150mhz,bench_virus_end_ns,7595.3
efpga_top_1150mhz,bench_virus_start_ns,5687.3
efpga_top_1150mhz,cell_area_um2,845.99
efpga_top_1150mhz,core_area_um2,99318.8
efpga_top_1150mhz,die_area_um2,100685
efpga_top_1150mhz,excepted_endpoints,4828
efpga_top_1150mhz,exceptions,13
efpga_top_1150mhz,hold_slack_ns,0.00705
efpga_top_1150mhz,max_delays_ns,14.869
efpga_top_1150mhz,multicycles,3
efpga_top_1150mhz,period_ns,0.869
efpga_top_1150mhz,power_mw,168.149
efpga_top_1150mhz,setup_slack_ns,0.029583
efpga_top_1150mhz,synth_cells,2956
efpga_top_1150mhz,timed_endpoints,8060
efpga_top_1150mhz,wire_length_um,141741
