name,figure,value
iq_slice,bench_carry_reads_aimed_byte1,1761
iq_slice,bench_carry_reads_aimed_byte2,32
iq_slice,bench_carry_reads_pending_byte1,887
iq_slice,bench_carry_reads_pending_byte1_least,27
iq_slice,bench_carry_reads_pending_byte2,32
iq_slice,bench_carry_reads_pending_byte2_least,1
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
iq_slice_900,bench_carry_reads_aimed_byte1,1785
iq_slice_900,bench_carry_reads_aimed_byte2,32
iq_slice_900,bench_carry_reads_pending_byte1,901
iq_slice_900,bench_carry_reads_pending_byte1_least,23
iq_slice_900,bench_carry_reads_pending_byte2,32
iq_slice_900,bench_carry_reads_pending_byte2_least,1
iq_slice_900,bench_issues_per_cycle,7.981
iq_slice_900,bench_kill_cycles,2
iq_slice_900,bench_virus_entries_mean,158.2
iq_slice_900,bench_virus_full_grant_share,0.994
iq_slice_900,bench_virus_full_share,0.989
iq_slice_900,bench_virus_full_wakeup_share,0.993
iq_slice_900,bench_virus_kill_share,0.404
iq_slice_900,cell_area_um2,3574.16
iq_slice_900,core_area_um2,6127.24
iq_slice_900,die_area_um2,6368.69
iq_slice_900,excepted_endpoints,0
iq_slice_900,exceptions,2
iq_slice_900,hold_slack_ns,0.009662
iq_slice_900,period_ns,1.111
iq_slice_900,power_mw,5.8652
iq_slice_900,setup_slack_ns,0.024497
iq_slice_900,synth_cells,21225
iq_slice_900,timed_endpoints,12942
iq_slice_900,wire_length_um,213394
iq_top,bench_carry_reads_aimed_byte1,1761
iq_top,bench_carry_reads_aimed_byte2,32
iq_top,bench_carry_reads_pending_byte1,887
iq_top,bench_carry_reads_pending_byte1_least,27
iq_top,bench_carry_reads_pending_byte2,32
iq_top,bench_carry_reads_pending_byte2_least,1
iq_top,bench_issues_per_cycle,7.981
iq_top,bench_kill_cycles,2
iq_top,bench_virus_entries_mean,158.2
iq_top,bench_virus_full_grant_share,0.994
iq_top,bench_virus_full_share,0.989
iq_top,bench_virus_full_wakeup_share,0.993
iq_top,bench_virus_kill_share,0.404
iq_top,cell_area_um2,6400.27
iq_top,core_area_um2,25916.8
iq_top,die_area_um2,83202
iq_top,excepted_endpoints,3740
iq_top,exceptions,8
iq_top,hold_slack_ns,0.012937
iq_top,max_delays_ns,1.176
iq_top,period_ns,1.176
iq_top,power_mw,58.0903
iq_top,setup_slack_ns,0.037728
iq_top,synth_cells,35207
iq_top,timed_endpoints,25206
iq_top,wire_length_um,838374
iq_top_900,bench_carry_reads_aimed_byte1,1785
iq_top_900,bench_carry_reads_aimed_byte2,32
iq_top_900,bench_carry_reads_pending_byte1,901
iq_top_900,bench_carry_reads_pending_byte1_least,23
iq_top_900,bench_carry_reads_pending_byte2,32
iq_top_900,bench_carry_reads_pending_byte2_least,1
iq_top_900,bench_issues_per_cycle,7.981
iq_top_900,bench_kill_cycles,2
iq_top_900,bench_virus_entries_mean,158.2
iq_top_900,bench_virus_full_grant_share,0.994
iq_top_900,bench_virus_full_share,0.989
iq_top_900,bench_virus_full_wakeup_share,0.993
iq_top_900,bench_virus_kill_share,0.404
iq_top_900,cell_area_um2,6490.48
iq_top_900,core_area_um2,25916.8
iq_top_900,die_area_um2,83202
iq_top_900,excepted_endpoints,3740
iq_top_900,exceptions,8
iq_top_900,hold_slack_ns,0.013289
iq_top_900,max_delays_ns,1.111
iq_top_900,period_ns,1.111
iq_top_900,power_mw,61.5335
iq_top_900,setup_slack_ns,0.043143
iq_top_900,synth_cells,34925
iq_top_900,timed_endpoints,25262
iq_top_900,wire_length_um,836479
