name,figure,value
rtr_row,bench_cycles,17667
rtr_row,bench_xvc_packet_cycles,9
rtr_row,cell_area_um2,4124.81
rtr_row,core_area_um2,119425
rtr_row,die_area_um2,121582
rtr_row,excepted_endpoints,112
rtr_row,exceptions,6
rtr_row,hold_slack_ns,0.00552
rtr_row,max_delays_ns,8.5556
rtr_row,period_ns,0.8889
rtr_row,power_mw,210.801
rtr_row,setup_slack_ns,0.00048
rtr_row,synth_cells,20896
rtr_row,timed_endpoints,35672
rtr_row,wire_length_um,999038
rtr_row_eco,bench_cycles,17673
rtr_row_eco,bench_xvc_packet_cycles,9
rtr_row_eco,cell_area_um2,4067.21
rtr_row_eco,core_area_um2,119425
rtr_row_eco,die_area_um2,121582
rtr_row_eco,excepted_endpoints,112
rtr_row_eco,exceptions,6
rtr_row_eco,hold_slack_ns,0.007285
rtr_row_eco,max_delays_ns,8.5556
rtr_row_eco,period_ns,0.8889
rtr_row_eco,power_mw,207.265
rtr_row_eco,setup_slack_ns,0.012637
rtr_row_eco,synth_cells,20849
rtr_row_eco,timed_endpoints,35640
rtr_row_eco,wire_length_um,995595
rtr_tile,bench_eject_flits_per_kcycle,1000
rtr_tile,bench_head_latency_cycles,3
rtr_tile,bench_loc_flits_per_kcycle,800
rtr_tile,cell_area_um2,4626.03
rtr_tile,core_area_um2,8727.3
rtr_tile,die_area_um2,8930.25
rtr_tile,excepted_endpoints,366
rtr_tile,exceptions,3
rtr_tile,hold_slack_ns,0.00247
rtr_tile,max_delays_ns,0.8889
rtr_tile,outline_aspect,1
rtr_tile,period_ns,0.8889
rtr_tile,power_mw,24.0939
rtr_tile,setup_slack_ns,0.000318
rtr_tile,synth_cells,26510
rtr_tile,timed_endpoints,28293
rtr_tile,wire_length_um,205194
rtr_tile_eco,bench_eject_flits_per_kcycle,1000
rtr_tile_eco,bench_head_latency_cycles,3
rtr_tile_eco,bench_loc_flits_per_kcycle,800
rtr_tile_eco,cell_area_um2,4523.18
rtr_tile_eco,core_area_um2,8727.3
rtr_tile_eco,die_area_um2,8930.25
rtr_tile_eco,excepted_endpoints,366
rtr_tile_eco,exceptions,3
rtr_tile_eco,hold_slack_ns,0.003624
rtr_tile_eco,max_delays_ns,0.8889
rtr_tile_eco,outline_aspect,1
rtr_tile_eco,period_ns,0.8889
rtr_tile_eco,power_mw,23.695
rtr_tile_eco,setup_slack_ns,0.008429
rtr_tile_eco,synth_cells,25658
rtr_tile_eco,timed_endpoints,27953
rtr_tile_eco,wire_length_um,196734
