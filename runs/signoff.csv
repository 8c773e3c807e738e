name,figure,value
majuro_adt,bench_cycles_per_score,28
majuro_adt,bench_latency_cycles,69
majuro_adt,bench_latency_spread_cycles,0
majuro_adt,bench_power_from_ns,76765
majuro_adt,bench_power_to_ns,79746.3
majuro_adt,cell_area_um2,9872.21
majuro_adt,core_area_um2,26260.8
majuro_adt,die_area_um2,28146.9
majuro_adt,excepted_endpoints,5404
majuro_adt,exceptions,16
majuro_adt,hold_slack_ns,0.008586
majuro_adt,max_delays_ns,0.891
majuro_adt,period_ns,0.891
majuro_adt,power_mw,73.3674
majuro_adt,setup_slack_ns,0.023971
majuro_adt,synth_cells,71961
majuro_adt,timed_endpoints,31994
majuro_adt,wire_length_um,373187
majuro_adt_threshold,bench_cycles_per_score,28
majuro_adt_threshold,bench_latency_cycles,69
majuro_adt_threshold,bench_latency_spread_cycles,0
majuro_adt_threshold,bench_power_from_ns,76765
majuro_adt_threshold,bench_power_to_ns,79746.3
majuro_adt_threshold,cell_area_um2,9840.14
majuro_adt_threshold,core_area_um2,26260.8
majuro_adt_threshold,die_area_um2,28146.9
majuro_adt_threshold,excepted_endpoints,5400
majuro_adt_threshold,exceptions,16
majuro_adt_threshold,hold_slack_ns,0.00808
majuro_adt_threshold,max_delays_ns,0.891
majuro_adt_threshold,period_ns,0.891
majuro_adt_threshold,power_mw,73.1667
majuro_adt_threshold,setup_slack_ns,0.008781
majuro_adt_threshold,synth_cells,71799
majuro_adt_threshold,timed_endpoints,31986
majuro_adt_threshold,wire_length_um,371961
