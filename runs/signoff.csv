name,figure,value
rxe_tile,bench_exit_latency_cycles,7
rxe_tile,bench_payload_bytes_per_kcycle,3764
rxe_tile,cell_area_um2,2797.87
rxe_tile,core_area_um2,5093.09
rxe_tile,die_area_um2,12852.2
rxe_tile,excepted_endpoints,0
rxe_tile,exceptions,2
rxe_tile,hold_slack_ns,0.008976
rxe_tile,period_ns,0.8
rxe_tile,power_mw,46.9486
rxe_tile,setup_slack_ns,0.050299
rxe_tile,synth_cells,19024
rxe_tile,tile_aspect,1.28086
rxe_tile,timed_endpoints,14222
rxe_tile,wire_length_um,161655
rxe_tile_b0,bench_exit_latency_cycles,7
rxe_tile_b0,bench_payload_bytes_per_kcycle,3764
rxe_tile_b0,cell_area_um2,2825.57
rxe_tile_b0,core_area_um2,5093.09
rxe_tile_b0,die_area_um2,12852.2
rxe_tile_b0,excepted_endpoints,0
rxe_tile_b0,exceptions,2
rxe_tile_b0,hold_slack_ns,0.009559
rxe_tile_b0,period_ns,0.8
rxe_tile_b0,power_mw,30.1775
rxe_tile_b0,setup_slack_ns,0.047021
rxe_tile_b0,synth_cells,19024
rxe_tile_b0,tile_aspect,1.28086
rxe_tile_b0,timed_endpoints,14236
rxe_tile_b0,wire_length_um,160782
rxe_tile_eco1,bench_exit_latency_cycles,7
rxe_tile_eco1,bench_payload_bytes_per_kcycle,3764
rxe_tile_eco1,cell_area_um2,2811.42
rxe_tile_eco1,core_area_um2,5093.09
rxe_tile_eco1,die_area_um2,12852.2
rxe_tile_eco1,excepted_endpoints,0
rxe_tile_eco1,exceptions,2
rxe_tile_eco1,hold_slack_ns,0.009057
rxe_tile_eco1,period_ns,0.8
rxe_tile_eco1,power_mw,46.9497
rxe_tile_eco1,setup_slack_ns,0.052849
rxe_tile_eco1,synth_cells,19173
rxe_tile_eco1,tile_aspect,1.28086
rxe_tile_eco1,timed_endpoints,14222
rxe_tile_eco1,wire_length_um,163405
rxe_tile_eco2,bench_exit_latency_cycles,7
rxe_tile_eco2,bench_payload_bytes_per_kcycle,3764
rxe_tile_eco2,cell_area_um2,2820.34
rxe_tile_eco2,core_area_um2,5093.09
rxe_tile_eco2,die_area_um2,12852.2
rxe_tile_eco2,excepted_endpoints,0
rxe_tile_eco2,exceptions,2
rxe_tile_eco2,hold_slack_ns,0.006808
rxe_tile_eco2,period_ns,0.8
rxe_tile_eco2,power_mw,46.953
rxe_tile_eco2,setup_slack_ns,0.052963
rxe_tile_eco2,synth_cells,19124
rxe_tile_eco2,tile_aspect,1.28086
rxe_tile_eco2,timed_endpoints,14226
rxe_tile_eco2,wire_length_um,165418
rxe_top,bench_exit_latency_cycles,7
rxe_top,bench_payload_bytes_per_kcycle,3764
rxe_top,cell_area_um2,3730.95
rxe_top,core_area_um2,85529.5
rxe_top,die_area_um2,91124.1
rxe_top,excepted_endpoints,385
rxe_top,exceptions,15
rxe_top,hold_slack_ns,0.005464
rxe_top,max_delays_ns,0.8
rxe_top,period_ns,0.8
rxe_top,power_mw,220.596
rxe_top,setup_slack_ns,0.006462
rxe_top,synth_cells,19970
rxe_top,timed_endpoints,21261
rxe_top,wire_length_um,214696
rxe_top_b0,bench_exit_latency_cycles,7
rxe_top_b0,bench_payload_bytes_per_kcycle,3764
rxe_top_b0,cell_area_um2,3766.35
rxe_top_b0,core_area_um2,85529.5
rxe_top_b0,die_area_um2,91124.1
rxe_top_b0,excepted_endpoints,385
rxe_top_b0,exceptions,15
rxe_top_b0,hold_slack_ns,0.003833
rxe_top_b0,max_delays_ns,0.8
rxe_top_b0,period_ns,0.8
rxe_top_b0,power_mw,150.21
rxe_top_b0,setup_slack_ns,0.009263
rxe_top_b0,synth_cells,20127
rxe_top_b0,timed_endpoints,21263
rxe_top_b0,wire_length_um,226225
rxe_top_eco1,bench_exit_latency_cycles,7
rxe_top_eco1,bench_payload_bytes_per_kcycle,3764
rxe_top_eco1,cell_area_um2,3732.49
rxe_top_eco1,core_area_um2,85529.5
rxe_top_eco1,die_area_um2,91124.1
rxe_top_eco1,excepted_endpoints,385
rxe_top_eco1,exceptions,15
rxe_top_eco1,hold_slack_ns,0.005542
rxe_top_eco1,max_delays_ns,0.8
rxe_top_eco1,period_ns,0.8
rxe_top_eco1,power_mw,220.6
rxe_top_eco1,setup_slack_ns,0.006462
rxe_top_eco1,synth_cells,20054
rxe_top_eco1,timed_endpoints,21261
rxe_top_eco1,wire_length_um,214731
rxe_top_eco2,bench_exit_latency_cycles,7
rxe_top_eco2,bench_payload_bytes_per_kcycle,3764
rxe_top_eco2,cell_area_um2,3732.49
rxe_top_eco2,core_area_um2,85529.5
rxe_top_eco2,die_area_um2,91124.1
rxe_top_eco2,excepted_endpoints,385
rxe_top_eco2,exceptions,15
rxe_top_eco2,hold_slack_ns,0.005542
rxe_top_eco2,max_delays_ns,0.8
rxe_top_eco2,period_ns,0.8
rxe_top_eco2,power_mw,220.614
rxe_top_eco2,setup_slack_ns,0.006462
rxe_top_eco2,synth_cells,20054
rxe_top_eco2,timed_endpoints,21261
rxe_top_eco2,wire_length_um,214731
