name,figure,value
walnut_rx,bench_bits_per_cycle,32
walnut_rx,bench_cycles,27749
walnut_rx,bench_idle_end_ns,3424
walnut_rx,bench_idle_start_ns,601
walnut_rx,bench_workload_end_ns,2934
walnut_rx,bench_workload_start_ns,98
walnut_rx,cell_area_um2,2877.95
walnut_rx,core_area_um2,66647.8
walnut_rx,die_area_um2,67791.1
walnut_rx,excepted_endpoints,340
walnut_rx,exceptions,14
walnut_rx,hold_slack_ns,0.004728
walnut_rx,max_delays_ns,2.823
walnut_rx,period_ns,0.941
walnut_rx,power_mw,177.564
walnut_rx,setup_slack_ns,0.020469
walnut_rx,synth_cells,13695
walnut_rx,timed_endpoints,13368
walnut_rx,wire_length_um,287538
walnut_rx_eco,bench_bits_per_cycle,32
walnut_rx_eco,bench_cycles,27757
walnut_rx_eco,bench_idle_end_ns,3439
walnut_rx_eco,bench_idle_start_ns,616
walnut_rx_eco,bench_workload_end_ns,2934
walnut_rx_eco,bench_workload_start_ns,98
walnut_rx_eco,cell_area_um2,2933.95
walnut_rx_eco,core_area_um2,57012.8
walnut_rx_eco,die_area_um2,58070.6
walnut_rx_eco,excepted_endpoints,340
walnut_rx_eco,exceptions,14
walnut_rx_eco,hold_slack_ns,0.002493
walnut_rx_eco,max_delays_ns,2.823
walnut_rx_eco,period_ns,0.941
walnut_rx_eco,power_mw,161.02
walnut_rx_eco,setup_slack_ns,0.030989
walnut_rx_eco,synth_cells,13782
walnut_rx_eco,timed_endpoints,13372
walnut_rx_eco,wire_length_um,272329
walnut_slice,bench_bits_per_cycle,32
walnut_slice,bench_cycles,27749
walnut_slice,bench_idle_end_ns,3424
walnut_slice,bench_idle_start_ns,601
walnut_slice,bench_workload_end_ns,2934
walnut_slice,bench_workload_start_ns,98
walnut_slice,cell_area_um2,6671.82
walnut_slice,core_area_um2,9038.61
walnut_slice,die_area_um2,9493.39
walnut_slice,excepted_endpoints,0
walnut_slice,exceptions,5
walnut_slice,hold_slack_ns,0.00243
walnut_slice,period_ns,0.941
walnut_slice,power_mw,30.0969
walnut_slice,setup_slack_ns,0.017405
walnut_slice,synth_cells,42518
walnut_slice,timed_endpoints,15090
walnut_slice,wire_length_um,205934
