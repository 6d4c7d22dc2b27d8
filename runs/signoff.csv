name,figure,value
hekla_aob,bench_atomic_mix_beats_per_kcycle,999
hekla_aob,bench_beats_per_kcycle,1000
hekla_aob,bench_cycles,10038
hekla_aob,bench_single_beat_beats_per_kcycle,1000
hekla_aob,cell_area_um2,12651.1
hekla_aob,core_area_um2,45088.9
hekla_aob,die_area_um2,46240.3
hekla_aob,excepted_endpoints,16
hekla_aob,exceptions,5
hekla_aob,hold_slack_ns,0.009626
hekla_aob,max_delays_ns,1.25
hekla_aob,period_ns,1.25
hekla_aob,power_mw,78.584
hekla_aob,setup_slack_ns,0.002061
hekla_aob,synth_cells,63483
hekla_aob,timed_endpoints,91766
hekla_aob,wire_length_um,1.11809e+06
hekla_aob_b0,bench_atomic_mix_beats_per_kcycle,999
hekla_aob_b0,bench_beats_per_kcycle,1000
hekla_aob_b0,bench_cycles,10038
hekla_aob_b0,bench_single_beat_beats_per_kcycle,1000
hekla_aob_b0,bench_starve_beats_per_kcycle,1000
hekla_aob_b0,cell_area_um2,12658.6
hekla_aob_b0,core_area_um2,45088.9
hekla_aob_b0,die_area_um2,46240.3
hekla_aob_b0,eco_instances,63
hekla_aob_b0,excepted_endpoints,16
hekla_aob_b0,exceptions,5
hekla_aob_b0,hold_slack_ns,0.007817
hekla_aob_b0,max_delays_ns,1.25
hekla_aob_b0,period_ns,1.25
hekla_aob_b0,power_mw,78.6081
hekla_aob_b0,setup_slack_ns,0.004283
hekla_aob_b0,synth_cells,63185
hekla_aob_b0,timed_endpoints,91821
hekla_aob_b0,wire_length_um,1.11945e+06
