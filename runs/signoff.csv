name,figure,value
mfa_slice,bench_arrivals_per_cycle,2
mfa_slice,bench_copies_per_cycle,4
mfa_slice,bench_elig_to_copy_cycles,8
mfa_slice,cell_area_um2,4391.36
mfa_slice,core_area_um2,9701.42
mfa_slice,die_area_um2,10131.6
mfa_slice,excepted_endpoints,0
mfa_slice,exceptions,2
mfa_slice,hold_slack_ns,0.012721
mfa_slice,period_ns,1.176
mfa_slice,power_mw,18.3893
mfa_slice,setup_slack_ns,0.068905
mfa_slice,synth_cells,22942
mfa_slice,timed_endpoints,37435
mfa_slice,wire_length_um,171932
mfa_top,bench_arrivals_per_cycle,2
mfa_top,bench_bist_cycles,5129
mfa_top,bench_copies_per_cycle,4
mfa_top,bench_elig_to_copy_cycles,8
mfa_top,cell_area_um2,9837.75
mfa_top,core_area_um2,120676
mfa_top,die_area_um2,121395
mfa_top,excepted_endpoints,372
mfa_top,exceptions,16
mfa_top,hold_slack_ns,0.007864
mfa_top,max_delays_ns,1.176
mfa_top,period_ns,1.176
mfa_top,power_mw,154.813
mfa_top,setup_slack_ns,0.156834
mfa_top,synth_cells,40973
mfa_top,timed_endpoints,82177
mfa_top,wire_length_um,1.21615e+06
