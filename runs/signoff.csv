name,figure,value
hint_mapper,bench_avc_1080_ctu_cycles,88.2
hint_mapper,bench_avc_4096_ctu_cycles,133.5
hint_mapper,bench_avc_ctu_cycles,126.1
hint_mapper,bench_ctu_cycles,87.1
hint_mapper,bench_lanes,4
hint_mapper,cell_area_um2,18928.4
hint_mapper,core_area_um2,61944
hint_mapper,ctu_cycles_over_rate,-8.9
hint_mapper,die_area_um2,62348
hint_mapper,excepted_endpoints,16
hint_mapper,exceptions,8
hint_mapper,hold_slack_ns,0.004211
hint_mapper,max_delays_ns,1.886
hint_mapper,period_ns,0.943
hint_mapper,power_mw,130.519
hint_mapper,setup_slack_ns,0.005749
hint_mapper,synth_cells,112319
hint_mapper,timed_endpoints,74688
hint_mapper,wire_length_um,1.241e+06
hint_mapper_b,bench_avc_ctu_cycles,133.5
hint_mapper_b,bench_ctu_cycles,87.1
hint_mapper_b,bench_lanes,4
hint_mapper_b,cell_area_um2,18990.3
hint_mapper_b,core_area_um2,61944
hint_mapper_b,ctu_cycles_over_rate,-8.9
hint_mapper_b,die_area_um2,62348
hint_mapper_b,eco_cells_touched,295
hint_mapper_b,excepted_endpoints,96
hint_mapper_b,exceptions,10
hint_mapper_b,hold_slack_ns,0.004553
hint_mapper_b,max_delays_ns,1.886
hint_mapper_b,multicycles,3
hint_mapper_b,period_ns,0.943
hint_mapper_b,power_mw,130.023
hint_mapper_b,setup_slack_ns,2.4e-05
hint_mapper_b,synth_cells,111116
hint_mapper_b,timed_endpoints,73954
hint_mapper_b,wire_length_um,1.30451e+06
