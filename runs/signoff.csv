name,figure,value
mfa_slice,bench_arrivals_per_cycle,2
mfa_slice,bench_copies_per_cycle,4
mfa_slice,bench_elig_to_copy_cycles,8
mfa_slice,cell_area_um2,4390.65
mfa_slice,core_area_um2,9701.42
mfa_slice,die_area_um2,10131.6
mfa_slice,excepted_endpoints,0
mfa_slice,exceptions,2
mfa_slice,hold_slack_ns,0.013156
mfa_slice,period_ns,1.176
mfa_slice,power_mw,18.3903
mfa_slice,setup_slack_ns,0.069063
mfa_slice,synth_cells,22942
mfa_slice,timed_endpoints,37435
mfa_slice,wire_length_um,171931
