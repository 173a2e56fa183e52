name,figure,value
rxe_cluster,bench_bytes_per_cycle,7.99
rxe_cluster,bench_cycles,12271
rxe_cluster,cell_area_um2,2749.98
rxe_cluster,core_area_um2,168907
rxe_cluster,die_area_um2,169224
rxe_cluster,excepted_endpoints,543
rxe_cluster,exceptions,15
rxe_cluster,hold_slack_ns,0.006482
rxe_cluster,max_delays_ns,2
rxe_cluster,period_ns,1.25
rxe_cluster,power_mw,256.136
rxe_cluster,setup_slack_ns,0.017239
rxe_cluster,synth_cells,13346
rxe_cluster,timed_endpoints,25938
rxe_cluster,wire_length_um,358824
rxe_cluster-eco1,bench_bytes_per_cycle,7.99
rxe_cluster-eco1,bench_cycles,12271
rxe_cluster-eco1,cell_area_um2,2749.98
rxe_cluster-eco1,core_area_um2,168907
rxe_cluster-eco1,die_area_um2,169224
rxe_cluster-eco1,excepted_endpoints,543
rxe_cluster-eco1,exceptions,15
rxe_cluster-eco1,hold_slack_ns,0.006482
rxe_cluster-eco1,max_delays_ns,2
rxe_cluster-eco1,period_ns,1.25
rxe_cluster-eco1,power_mw,256.162
rxe_cluster-eco1,setup_slack_ns,0.017239
rxe_cluster-eco1,synth_cells,13346
rxe_cluster-eco1,timed_endpoints,25938
rxe_cluster-eco1,wire_length_um,358824
rxe_cluster-eco2,bench_bytes_per_cycle,7.99
rxe_cluster-eco2,bench_cycles,12271
rxe_cluster-eco2,cell_area_um2,2778.36
rxe_cluster-eco2,core_area_um2,168907
rxe_cluster-eco2,die_area_um2,169224
rxe_cluster-eco2,excepted_endpoints,543
rxe_cluster-eco2,exceptions,15
rxe_cluster-eco2,hold_slack_ns,0.005541
rxe_cluster-eco2,max_delays_ns,2
rxe_cluster-eco2,period_ns,1.25
rxe_cluster-eco2,power_mw,256.181
rxe_cluster-eco2,setup_slack_ns,-0.078681
rxe_cluster-eco2,synth_cells,13409
rxe_cluster-eco2,timed_endpoints,25986
rxe_cluster-eco2,wire_length_um,366516
rxe_engine,bench_bytes_per_cycle,7.99
rxe_engine,bench_cycles,12271
rxe_engine,cell_area_um2,4131.35
rxe_engine,core_area_um2,17595.3
rxe_engine,die_area_um2,18176.4
rxe_engine,excepted_endpoints,0
rxe_engine,exceptions,1
rxe_engine,hold_slack_ns,0.00207
rxe_engine,period_ns,1.25
rxe_engine,power_mw,31.6049
rxe_engine,setup_slack_ns,0.016737
rxe_engine,synth_cells,26014
rxe_engine,timed_endpoints,33309
rxe_engine,wire_length_um,200104
rxe_engine-eco1,bench_bytes_per_cycle,7.99
rxe_engine-eco1,bench_cycles,12271
rxe_engine-eco1,cell_area_um2,4148.86
rxe_engine-eco1,core_area_um2,17595.3
rxe_engine-eco1,die_area_um2,18176.4
rxe_engine-eco1,excepted_endpoints,0
rxe_engine-eco1,exceptions,1
rxe_engine-eco1,hold_slack_ns,0.002492
rxe_engine-eco1,period_ns,1.25
rxe_engine-eco1,power_mw,31.6082
rxe_engine-eco1,setup_slack_ns,0.017094
rxe_engine-eco1,synth_cells,25890
rxe_engine-eco1,timed_endpoints,33333
rxe_engine-eco1,wire_length_um,203722
rxe_engine-eco2,bench_bytes_per_cycle,7.99
rxe_engine-eco2,bench_cycles,12271
rxe_engine-eco2,cell_area_um2,4148.86
rxe_engine-eco2,core_area_um2,17595.3
rxe_engine-eco2,die_area_um2,18176.4
rxe_engine-eco2,excepted_endpoints,0
rxe_engine-eco2,exceptions,1
rxe_engine-eco2,hold_slack_ns,0.002492
rxe_engine-eco2,period_ns,1.25
rxe_engine-eco2,power_mw,31.6082
rxe_engine-eco2,setup_slack_ns,0.017094
rxe_engine-eco2,synth_cells,25890
rxe_engine-eco2,timed_endpoints,33333
rxe_engine-eco2,wire_length_um,203722
