name,figure,value
mfa_slice,bench_arrivals_per_cycle,2
mfa_slice,bench_copies_per_cycle,4
mfa_slice,bench_elig_to_copy_cycles,8
mfa_slice,cell_area_um2,4330.77
mfa_slice,core_area_um2,9701.42
mfa_slice,die_area_um2,10131.6
mfa_slice,excepted_endpoints,0
mfa_slice,exceptions,2
mfa_slice,hold_slack_ns,0.012463
mfa_slice,period_ns,1.176
mfa_slice,power_mw,18.3729
mfa_slice,setup_slack_ns,0.10374
mfa_slice,synth_cells,22836
mfa_slice,timed_endpoints,37445
mfa_slice,wire_length_um,172784
mfa_slice_eco2,bench_arrivals_per_cycle,2
mfa_slice_eco2,bench_copies_per_cycle,4
mfa_slice_eco2,bench_elig_to_copy_cycles,8
mfa_slice_eco2,cell_area_um2,4398.57
mfa_slice_eco2,core_area_um2,9701.42
mfa_slice_eco2,die_area_um2,10131.6
mfa_slice_eco2,excepted_endpoints,0
mfa_slice_eco2,exceptions,2
mfa_slice_eco2,hold_slack_ns,0.012471
mfa_slice_eco2,period_ns,1.176
mfa_slice_eco2,power_mw,18.3732
mfa_slice_eco2,setup_slack_ns,0.103852
mfa_slice_eco2,synth_cells,22836
mfa_slice_eco2,timed_endpoints,37445
mfa_slice_eco2,wire_length_um,173233
mfa_slice_g1000,bench_arrivals_per_cycle,2
mfa_slice_g1000,bench_copies_per_cycle,4
mfa_slice_g1000,bench_elig_to_copy_cycles,8
mfa_slice_g1000,cell_area_um2,4541.71
mfa_slice_g1000,core_area_um2,9701.42
mfa_slice_g1000,die_area_um2,10131.6
mfa_slice_g1000,excepted_endpoints,0
mfa_slice_g1000,exceptions,2
mfa_slice_g1000,hold_slack_ns,0.012488
mfa_slice_g1000,period_ns,1
mfa_slice_g1000,power_mw,21.7683
mfa_slice_g1000,setup_slack_ns,0.047408
mfa_slice_g1000,synth_cells,22620
mfa_slice_g1000,timed_endpoints,37439
mfa_slice_g1000,wire_length_um,171090
mfa_slice_r14,bench_arrivals_per_cycle,2
mfa_slice_r14,bench_copies_per_cycle,4
mfa_slice_r14,bench_elig_to_copy_cycles,8
mfa_slice_r14,cell_area_um2,4394.95
mfa_slice_r14,core_area_um2,9701.42
mfa_slice_r14,die_area_um2,10131.6
mfa_slice_r14,excepted_endpoints,0
mfa_slice_r14,exceptions,2
mfa_slice_r14,hold_slack_ns,0.012712
mfa_slice_r14,period_ns,1.176
mfa_slice_r14,power_mw,18.2454
mfa_slice_r14,setup_slack_ns,0.101166
mfa_slice_r14,synth_cells,22831
mfa_slice_r14,timed_endpoints,37455
mfa_slice_r14,wire_length_um,172736
mfa_slice_r15,bench_arrivals_per_cycle,2
mfa_slice_r15,bench_copies_per_cycle,4
mfa_slice_r15,bench_elig_to_copy_cycles,8
mfa_slice_r15,cell_area_um2,4408.22
mfa_slice_r15,core_area_um2,9701.42
mfa_slice_r15,die_area_um2,10131.6
mfa_slice_r15,excepted_endpoints,0
mfa_slice_r15,exceptions,2
mfa_slice_r15,hold_slack_ns,0.011048
mfa_slice_r15,period_ns,1.176
mfa_slice_r15,power_mw,18.3643
mfa_slice_r15,setup_slack_ns,0.090896
mfa_slice_r15,synth_cells,22619
mfa_slice_r15,timed_endpoints,37435
mfa_slice_r15,wire_length_um,173366
mfa_top,bench_arrivals_per_cycle,2
mfa_top,bench_bist_cycles,5129
mfa_top,bench_copies_per_cycle,4
mfa_top,bench_elig_to_copy_cycles,8
mfa_top,cell_area_um2,9997.78
mfa_top,core_area_um2,120676
mfa_top,die_area_um2,121395
mfa_top,excepted_endpoints,372
mfa_top,exceptions,16
mfa_top,hold_slack_ns,0.0106
mfa_top,max_delays_ns,1.176
mfa_top,period_ns,1.176
mfa_top,power_mw,154.628
mfa_top,setup_slack_ns,0.016093
mfa_top,synth_cells,40895
mfa_top,timed_endpoints,82196
mfa_top,wire_length_um,1.19973e+06
mfa_top_eco1,bench_arrivals_per_cycle,2
mfa_top_eco1,bench_bist_cycles,5129
mfa_top_eco1,bench_copies_per_cycle,4
mfa_top_eco1,bench_elig_to_copy_cycles,8
mfa_top_eco1,cell_area_um2,10013.1
mfa_top_eco1,core_area_um2,120676
mfa_top_eco1,die_area_um2,121395
mfa_top_eco1,excepted_endpoints,372
mfa_top_eco1,exceptions,16
mfa_top_eco1,hold_slack_ns,0.010589
mfa_top_eco1,max_delays_ns,1.176
mfa_top_eco1,period_ns,1.176
mfa_top_eco1,power_mw,154.645
mfa_top_eco1,setup_slack_ns,0.019363
mfa_top_eco1,synth_cells,40814
mfa_top_eco1,timed_endpoints,82196
mfa_top_eco1,wire_length_um,1.21708e+06
mfa_top_eco2,bench_arrivals_per_cycle,2
mfa_top_eco2,bench_bist_cycles,5129
mfa_top_eco2,bench_copies_per_cycle,4
mfa_top_eco2,bench_elig_to_copy_cycles,8
mfa_top_eco2,cell_area_um2,10157.7
mfa_top_eco2,core_area_um2,120676
mfa_top_eco2,die_area_um2,121395
mfa_top_eco2,excepted_endpoints,372
mfa_top_eco2,exceptions,16
mfa_top_eco2,hold_slack_ns,0.010589
mfa_top_eco2,max_delays_ns,1.176
mfa_top_eco2,period_ns,1.176
mfa_top_eco2,power_mw,154.648
mfa_top_eco2,setup_slack_ns,0.019639
mfa_top_eco2,synth_cells,40814
mfa_top_eco2,timed_endpoints,82196
mfa_top_eco2,wire_length_um,1.21818e+06
mfa_top_eco3,bench_arrivals_per_cycle,2
mfa_top_eco3,bench_bist_cycles,5129
mfa_top_eco3,bench_copies_per_cycle,4
mfa_top_eco3,bench_elig_to_copy_cycles,8
mfa_top_eco3,cell_area_um2,10157.7
mfa_top_eco3,core_area_um2,120676
mfa_top_eco3,die_area_um2,121395
mfa_top_eco3,excepted_endpoints,372
mfa_top_eco3,exceptions,16
mfa_top_eco3,hold_slack_ns,0.010565
mfa_top_eco3,max_delays_ns,1.176
mfa_top_eco3,period_ns,1.176
mfa_top_eco3,power_mw,154.651
mfa_top_eco3,setup_slack_ns,0.018972
mfa_top_eco3,synth_cells,41030
mfa_top_eco3,timed_endpoints,82207
mfa_top_eco3,wire_length_um,1.21892e+06
mfa_top_g1000,bench_arrivals_per_cycle,2
mfa_top_g1000,bench_bist_cycles,5129
mfa_top_g1000,bench_copies_per_cycle,4
mfa_top_g1000,bench_elig_to_copy_cycles,8
mfa_top_g1000,cell_area_um2,10461.8
mfa_top_g1000,core_area_um2,120676
mfa_top_g1000,die_area_um2,121395
mfa_top_g1000,excepted_endpoints,372
mfa_top_g1000,exceptions,16
mfa_top_g1000,hold_slack_ns,0.012771
mfa_top_g1000,max_delays_ns,1
mfa_top_g1000,period_ns,1
mfa_top_g1000,power_mw,183.318
mfa_top_g1000,setup_slack_ns,0.012714
mfa_top_g1000,synth_cells,44124
mfa_top_g1000,timed_endpoints,82210
mfa_top_g1000,wire_length_um,1.28675e+06
mfa_top_r14,bench_arrivals_per_cycle,2
mfa_top_r14,bench_bist_cycles,5129
mfa_top_r14,bench_copies_per_cycle,4
mfa_top_r14,bench_elig_to_copy_cycles,8
mfa_top_r14,cell_area_um2,10019.4
mfa_top_r14,core_area_um2,120676
mfa_top_r14,die_area_um2,121395
mfa_top_r14,excepted_endpoints,372
mfa_top_r14,exceptions,16
mfa_top_r14,hold_slack_ns,0.013582
mfa_top_r14,max_delays_ns,1.176
mfa_top_r14,period_ns,1.176
mfa_top_r14,power_mw,153.486
mfa_top_r14,setup_slack_ns,0.046595
mfa_top_r14,synth_cells,41159
mfa_top_r14,timed_endpoints,82195
mfa_top_r14,wire_length_um,1.24371e+06
mfa_top_r15,bench_arrivals_per_cycle,2
mfa_top_r15,bench_bist_cycles,5129
mfa_top_r15,bench_copies_per_cycle,4
mfa_top_r15,bench_elig_to_copy_cycles,8
mfa_top_r15,cell_area_um2,10333.7
mfa_top_r15,core_area_um2,120676
mfa_top_r15,die_area_um2,121395
mfa_top_r15,excepted_endpoints,372
mfa_top_r15,exceptions,16
mfa_top_r15,hold_slack_ns,0.008899
mfa_top_r15,max_delays_ns,1.176
mfa_top_r15,period_ns,1.176
mfa_top_r15,power_mw,154.54
mfa_top_r15,setup_slack_ns,0.031216
mfa_top_r15,synth_cells,41156
mfa_top_r15,timed_endpoints,82218
mfa_top_r15,wire_length_um,1.26531e+06
