name,figure,value
tiler,bench_cycles,18164
tiler,bench_tri_per_kcycle,965
tiler,cell_area_um2,9716.37
tiler,core_area_um2,19675.5
tiler,die_area_um2,20923.3
tiler,excepted_endpoints,24
tiler,exceptions,9
tiler,hold_slack_ns,0.007816
tiler,max_delays_ns,0.9375
tiler,multicycles,3
tiler,period_ns,0.9375
tiler,power_mw,50.1928
tiler,setup_slack_ns,0.016668
tiler,synth_cells,49963
tiler,timed_endpoints,54414
tiler,wire_length_um,384808
tiler_1200,bench_cycles,18164
tiler_1200,bench_tri_per_kcycle,965
tiler_1200,cell_area_um2,9812.24
tiler_1200,core_area_um2,19675.5
tiler_1200,die_area_um2,20923.3
tiler_1200,excepted_endpoints,24
tiler_1200,exceptions,9
tiler_1200,hold_slack_ns,0.006072
tiler_1200,max_delays_ns,0.833
tiler_1200,multicycles,3
tiler_1200,period_ns,0.833
tiler_1200,power_mw,56.9049
tiler_1200,setup_slack_ns,0.006384
tiler_1200,synth_cells,50840
tiler_1200,timed_endpoints,54418
tiler_1200,wire_length_um,399720
tiler_1200_cull_front,bench_cycles,18164
tiler_1200_cull_front,bench_tri_per_kcycle,965
tiler_1200_cull_front,cell_area_um2,9681.88
tiler_1200_cull_front,core_area_um2,19675.5
tiler_1200_cull_front,die_area_um2,20923.3
tiler_1200_cull_front,excepted_endpoints,20
tiler_1200_cull_front,exceptions,9
tiler_1200_cull_front,hold_slack_ns,0.008819
tiler_1200_cull_front,max_delays_ns,0.833
tiler_1200_cull_front,multicycles,3
tiler_1200_cull_front,period_ns,0.833
tiler_1200_cull_front,power_mw,56.8242
tiler_1200_cull_front,setup_slack_ns,0.01093
tiler_1200_cull_front,synth_cells,49631
tiler_1200_cull_front,timed_endpoints,54390
tiler_1200_cull_front,wire_length_um,390191
tiler_cull_front,bench_cycles,18164
tiler_cull_front,bench_tri_per_kcycle,965
tiler_cull_front,cell_area_um2,9575.79
tiler_cull_front,core_area_um2,19675.5
tiler_cull_front,die_area_um2,20923.3
tiler_cull_front,excepted_endpoints,20
tiler_cull_front,exceptions,9
tiler_cull_front,hold_slack_ns,0.008977
tiler_cull_front,max_delays_ns,0.9375
tiler_cull_front,multicycles,3
tiler_cull_front,period_ns,0.9375
tiler_cull_front,power_mw,50.2163
tiler_cull_front,setup_slack_ns,0.021811
tiler_cull_front,synth_cells,48477
tiler_cull_front,timed_endpoints,54390
tiler_cull_front,wire_length_um,395735
tiler_overflow_irq,bench_cycles,18164
tiler_overflow_irq,bench_tri_per_kcycle,965
tiler_overflow_irq,cell_area_um2,9518.82
tiler_overflow_irq,core_area_um2,19675.5
tiler_overflow_irq,die_area_um2,20923.3
tiler_overflow_irq,excepted_endpoints,20
tiler_overflow_irq,exceptions,9
tiler_overflow_irq,hold_slack_ns,0.008884
tiler_overflow_irq,max_delays_ns,0.9375
tiler_overflow_irq,multicycles,3
tiler_overflow_irq,period_ns,0.9375
tiler_overflow_irq,power_mw,69.3823
tiler_overflow_irq,setup_slack_ns,0.013403
tiler_overflow_irq,synth_cells,48785
tiler_overflow_irq,timed_endpoints,54307
tiler_overflow_irq,wire_length_um,399769
