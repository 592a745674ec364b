name,figure,value
iq_slice,bench_issues_per_cycle,7.981
iq_slice,bench_kill_cycles,2
iq_slice,bench_virus_entries_mean,161.1
iq_slice,bench_virus_full_grant_share,0.861
iq_slice,bench_virus_full_share,0.769
iq_slice,bench_virus_full_wakeup_share,0.86
iq_slice,bench_virus_kill_share,0.403
iq_slice,cell_area_um2,3575.22
iq_slice,core_area_um2,6127.24
iq_slice,die_area_um2,6368.69
iq_slice,excepted_endpoints,0
iq_slice,exceptions,2
iq_slice,hold_slack_ns,0.009005
iq_slice,period_ns,1.176
iq_slice,power_mw,5.66606
iq_slice,setup_slack_ns,0.026815
iq_slice,synth_cells,21086
iq_slice,timed_endpoints,12942
iq_slice,wire_length_um,219734
