name,figure,value
spree_lhm,bench_cycles,8192
spree_lhm,bench_words_per_kcycle,781.25
spree_lhm,cell_area_um2,11061.7
spree_lhm,core_area_um2,27773.2
spree_lhm,die_area_um2,29281.5
spree_lhm,excepted_endpoints,13951
spree_lhm,exceptions,18
spree_lhm,hold_slack_ns,0.007148
spree_lhm,max_delays_ns,0.5
spree_lhm,period_ns,0.941
spree_lhm,power_mw,114.004
spree_lhm,setup_slack_ns,0.05164
spree_lhm,synth_cells,73047
spree_lhm,timed_endpoints,43789
spree_lhm,wire_length_um,530767
