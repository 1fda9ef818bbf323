name,figure,value
esch,bench_alternating_commands_per_cycle,1
esch,bench_cycles,13000
esch,bench_decisions_per_cycle,1
esch,bench_frames_per_cycle,0.52
esch,bench_one_bank_decisions_per_cycle,1
esch,bench_one_busy_decisions_per_cycle,1
esch,bench_one_frame_pairs_frames_per_cycle,1
esch,bench_one_frame_word_frames_per_cycle,1
esch,bench_pass_through_cycles,2
esch,bench_pause_bound_cycles,4
esch,bench_short_turns_commands_per_cycle,0.992
esch,bench_token_wakeup_commands_per_cycle,0.012
esch,bench_wakeup_delay_cycles,56
esch,cell_area_um2,2579.77
esch,core_area_um2,179796
esch,die_area_um2,179796
esch,excepted_endpoints,284
esch,exceptions,11
esch,hold_slack_ns,0.009633
esch,max_delays_ns,6.111
esch,period_ns,1.111
esch,power_mw,580.014
esch,setup_slack_ns,0.004023
esch,synth_cells,8070
esch,timed_endpoints,11846
esch,wire_length_um,675740
esch_revb,bench_alternating_commands_per_cycle,1
esch_revb,bench_cycles,13001
esch_revb,bench_decisions_per_cycle,1
esch_revb,bench_frames_per_cycle,0.52
esch_revb,bench_one_bank_decisions_per_cycle,1
esch_revb,bench_one_busy_decisions_per_cycle,1
esch_revb,bench_one_frame_pairs_frames_per_cycle,0.999
esch_revb,bench_one_frame_word_frames_per_cycle,1
esch_revb,bench_pass_through_cycles,2
esch_revb,bench_pause_bound_cycles,4
esch_revb,bench_short_turns_commands_per_cycle,0.995
esch_revb,bench_token_wakeup_commands_per_cycle,0.012
esch_revb,bench_wakeup_delay_cycles,61
esch_revb,cell_area_um2,2580.85
esch_revb,core_area_um2,179796
esch_revb,die_area_um2,179796
esch_revb,excepted_endpoints,284
esch_revb,exceptions,11
esch_revb,hold_slack_ns,0.010189
esch_revb,max_delays_ns,6.06667
esch_revb,period_ns,1.06667
esch_revb,power_mw,598.487
esch_revb,setup_slack_ns,0.002709
esch_revb,synth_cells,8070
esch_revb,timed_endpoints,11846
esch_revb,wire_length_um,675725
esch_slice,bench_alternating_commands_per_cycle,1
esch_slice,bench_cycles,13000
esch_slice,bench_decisions_per_cycle,1
esch_slice,bench_frames_per_cycle,0.52
esch_slice,bench_one_bank_decisions_per_cycle,1
esch_slice,bench_one_busy_decisions_per_cycle,1
esch_slice,bench_one_frame_pairs_frames_per_cycle,1
esch_slice,bench_one_frame_word_frames_per_cycle,1
esch_slice,bench_pass_through_cycles,2
esch_slice,bench_pause_bound_cycles,4
esch_slice,bench_short_turns_commands_per_cycle,0.992
esch_slice,bench_token_wakeup_commands_per_cycle,0.012
esch_slice,bench_wakeup_delay_cycles,56
esch_slice,cell_area_um2,7873.59
esch_slice,core_area_um2,28246.7
esch_slice,die_area_um2,29866.8
esch_slice,excepted_endpoints,8
esch_slice,exceptions,7
esch_slice,hold_slack_ns,0.010479
esch_slice,max_delays_ns,0.5555
esch_slice,period_ns,1.111
esch_slice,power_mw,137.772
esch_slice,setup_slack_ns,0.010023
esch_slice,synth_cells,58705
esch_slice,timed_endpoints,25189
esch_slice,wire_length_um,594462
esch_slice_revb,bench_alternating_commands_per_cycle,1
esch_slice_revb,bench_cycles,13001
esch_slice_revb,bench_decisions_per_cycle,1
esch_slice_revb,bench_frames_per_cycle,0.52
esch_slice_revb,bench_one_bank_decisions_per_cycle,1
esch_slice_revb,bench_one_busy_decisions_per_cycle,1
esch_slice_revb,bench_one_frame_pairs_frames_per_cycle,0.999
esch_slice_revb,bench_one_frame_word_frames_per_cycle,1
esch_slice_revb,bench_pass_through_cycles,2
esch_slice_revb,bench_pause_bound_cycles,4
esch_slice_revb,bench_short_turns_commands_per_cycle,0.995
esch_slice_revb,bench_token_wakeup_commands_per_cycle,0.012
esch_slice_revb,bench_wakeup_delay_cycles,61
esch_slice_revb,cell_area_um2,7873.59
esch_slice_revb,core_area_um2,28246.7
esch_slice_revb,die_area_um2,29866.8
esch_slice_revb,excepted_endpoints,8
esch_slice_revb,exceptions,7
esch_slice_revb,hold_slack_ns,0.006899
esch_slice_revb,max_delays_ns,0.533333
esch_slice_revb,period_ns,1.06667
esch_slice_revb,power_mw,142.145
esch_slice_revb,setup_slack_ns,0.010074
esch_slice_revb,synth_cells,58705
esch_slice_revb,timed_endpoints,25189
esch_slice_revb,wire_length_um,594462
