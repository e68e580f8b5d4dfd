name,figure,value
spree_lhm,bench_cycles,8192
spree_lhm,bench_words_per_kcycle,781.25
spree_lhm,cell_area_um2,11071.7
spree_lhm,core_area_um2,27773.2
spree_lhm,die_area_um2,29281.5
spree_lhm,excepted_endpoints,13951
spree_lhm,exceptions,18
spree_lhm,hold_slack_ns,0.003645
spree_lhm,max_delays_ns,0.5
spree_lhm,period_ns,0.941
spree_lhm,power_mw,113.999
spree_lhm,setup_slack_ns,0.051928
spree_lhm,synth_cells,73047
spree_lhm,timed_endpoints,43789
spree_lhm,wire_length_um,528475
spree_lhm_compact,bench_cycles,8192
spree_lhm_compact,bench_words_per_kcycle,781.25
spree_lhm_compact,cell_area_um2,10997.9
spree_lhm_compact,core_area_um2,21376.1
spree_lhm_compact,die_area_um2,22703.4
spree_lhm_compact,excepted_endpoints,13951
spree_lhm_compact,exceptions,18
spree_lhm_compact,hold_slack_ns,0.005137
spree_lhm_compact,max_delays_ns,0.5
spree_lhm_compact,period_ns,0.941
spree_lhm_compact,power_mw,113.591
spree_lhm_compact,setup_slack_ns,0.040572
spree_lhm_compact,synth_cells,73047
spree_lhm_compact,timed_endpoints,43790
spree_lhm_compact,wire_length_um,536147
spree_lhm_eco1,bench_cycles,8192
spree_lhm_eco1,bench_words_per_kcycle,781.25
spree_lhm_eco1,cell_area_um2,11192.5
spree_lhm_eco1,core_area_um2,27773.2
spree_lhm_eco1,die_area_um2,29281.5
spree_lhm_eco1,excepted_endpoints,14001
spree_lhm_eco1,exceptions,18
spree_lhm_eco1,hold_slack_ns,0.003662
spree_lhm_eco1,max_delays_ns,0.5
spree_lhm_eco1,period_ns,0.941
spree_lhm_eco1,power_mw,114.387
spree_lhm_eco1,setup_slack_ns,0.010308
spree_lhm_eco1,synth_cells,73358
spree_lhm_eco1,timed_endpoints,43940
spree_lhm_eco1,wire_length_um,600897
