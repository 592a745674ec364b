name,figure,value
iq_slice,bench_issues_per_cycle,7.981
iq_slice,bench_kill_cycles,2
iq_slice,bench_virus_entries_mean,158.2
iq_slice,bench_virus_full_grant_share,0.994
iq_slice,bench_virus_full_share,0.989
iq_slice,bench_virus_full_wakeup_share,0.993
iq_slice,bench_virus_kill_share,0.404
iq_slice,cell_area_um2,3575.22
iq_slice,core_area_um2,6127.24
iq_slice,die_area_um2,6368.69
iq_slice,excepted_endpoints,0
iq_slice,exceptions,2
iq_slice,hold_slack_ns,0.009005
iq_slice,period_ns,1.176
iq_slice,power_mw,5.56846
iq_slice,setup_slack_ns,0.026815
iq_slice,synth_cells,21086
iq_slice,timed_endpoints,12942
iq_slice,wire_length_um,219734
iq_slice_repaired,bench_issues_per_cycle,7.981
iq_slice_repaired,bench_kill_cycles,2
iq_slice_repaired,bench_virus_entries_mean,158.2
iq_slice_repaired,bench_virus_full_grant_share,0.994
iq_slice_repaired,bench_virus_full_share,0.989
iq_slice_repaired,bench_virus_full_wakeup_share,0.993
iq_slice_repaired,bench_virus_kill_share,0.404
iq_slice_repaired,cell_area_um2,3575.22
iq_slice_repaired,core_area_um2,6127.24
iq_slice_repaired,die_area_um2,6368.69
iq_slice_repaired,excepted_endpoints,0
iq_slice_repaired,exceptions,2
iq_slice_repaired,hold_slack_ns,0.009005
iq_slice_repaired,period_ns,1.176
iq_slice_repaired,power_mw,5.56846
iq_slice_repaired,setup_slack_ns,0.026815
iq_slice_repaired,synth_cells,21086
iq_slice_repaired,timed_endpoints,12942
iq_slice_repaired,wire_length_um,219734
iq_top,bench_issues_per_cycle,7.981
iq_top,bench_kill_cycles,2
iq_top,bench_virus_entries_mean,158.2
iq_top,bench_virus_full_grant_share,0.994
iq_top,bench_virus_full_share,0.989
iq_top,bench_virus_full_wakeup_share,0.993
iq_top,bench_virus_kill_share,0.404
iq_top,cell_area_um2,8535.92
iq_top,core_area_um2,25916.8
iq_top,die_area_um2,83202
iq_top,excepted_endpoints,3740
iq_top,exceptions,8
iq_top,hold_slack_ns,0.00959
iq_top,max_delays_ns,1.176
iq_top,period_ns,1.176
iq_top,power_mw,60.361
iq_top,setup_slack_ns,0.030981
iq_top,synth_cells,34843
iq_top,timed_endpoints,25208
iq_top,wire_length_um,1.06773e+06
iq_top_eco,bench_issues_per_cycle,7.981
iq_top_eco,bench_kill_cycles,2
iq_top_eco,bench_virus_entries_mean,158.2
iq_top_eco,bench_virus_full_grant_share,0.994
iq_top_eco,bench_virus_full_share,0.989
iq_top_eco,bench_virus_full_wakeup_share,0.993
iq_top_eco,bench_virus_kill_share,0.404
iq_top_eco,cell_area_um2,8536.23
iq_top_eco,core_area_um2,25916.8
iq_top_eco,die_area_um2,83202
iq_top_eco,excepted_endpoints,3740
iq_top_eco,exceptions,8
iq_top_eco,hold_slack_ns,0.00959
iq_top_eco,max_delays_ns,1.176
iq_top_eco,period_ns,1.176
iq_top_eco,power_mw,60.361
iq_top_eco,setup_slack_ns,0.030981
iq_top_eco,synth_cells,34994
iq_top_eco,timed_endpoints,25208
iq_top_eco,wire_length_um,1.06775e+06
