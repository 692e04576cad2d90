name,figure,value
bhangra_css,bench_latency_cycles,4156
bhangra_css,bench_msps,500
bhangra_css,cell_area_um2,9363.84
bhangra_css,core_area_um2,31965.2
bhangra_css,die_area_um2,32764.2
bhangra_css,die_aspect,1.6
bhangra_css,excepted_endpoints,1482
bhangra_css,exceptions,16
bhangra_css,hold_slack_ns,0.008647
bhangra_css,max_delays_ns,11
bhangra_css,period_ns,1
bhangra_css,power_mw,108.41
bhangra_css,setup_slack_ns,0.037337
bhangra_css,synth_cells,54959
bhangra_css,timed_endpoints,46045
bhangra_css,wire_length_um,273691
bhangra_css_1100,bench_latency_cycles,4156
bhangra_css_1100,bench_msps,550.1
bhangra_css_1100,cell_area_um2,9517.69
bhangra_css_1100,core_area_um2,31965.2
bhangra_css_1100,die_area_um2,32764.2
bhangra_css_1100,die_aspect,1.6
bhangra_css_1100,excepted_endpoints,1486
bhangra_css_1100,exceptions,16
bhangra_css_1100,hold_slack_ns,0.008064
bhangra_css_1100,max_delays_ns,10.909
bhangra_css_1100,period_ns,0.909
bhangra_css_1100,power_mw,119.488
bhangra_css_1100,setup_slack_ns,0.036113
bhangra_css_1100,synth_cells,55337
bhangra_css_1100,timed_endpoints,46053
bhangra_css_1100,wire_length_um,279158
bhangra_css_compact,bench_latency_cycles,4156
bhangra_css_compact,bench_msps,500
bhangra_css_compact,cell_area_um2,9404.57
bhangra_css_compact,core_area_um2,25492.1
bhangra_css_compact,die_area_um2,26206.2
bhangra_css_compact,die_aspect,1.6
bhangra_css_compact,excepted_endpoints,1486
bhangra_css_compact,exceptions,16
bhangra_css_compact,hold_slack_ns,0.008202
bhangra_css_compact,max_delays_ns,11
bhangra_css_compact,period_ns,1
bhangra_css_compact,power_mw,108.791
bhangra_css_compact,setup_slack_ns,0.028636
bhangra_css_compact,synth_cells,55115
bhangra_css_compact,timed_endpoints,46053
bhangra_css_compact,wire_length_um,278895
bhangra_css_eco,bench_latency_cycles,4156
bhangra_css_eco,bench_msps,500
bhangra_css_eco,cell_area_um2,9369.68
bhangra_css_eco,cells_touched,50
bhangra_css_eco,core_area_um2,31965.2
bhangra_css_eco,die_area_um2,32764.2
bhangra_css_eco,die_aspect,1.6
bhangra_css_eco,excepted_endpoints,1482
bhangra_css_eco,exceptions,16
bhangra_css_eco,hold_slack_ns,0.008647
bhangra_css_eco,max_delays_ns,11
bhangra_css_eco,period_ns,1
bhangra_css_eco,power_mw,108.432
bhangra_css_eco,setup_slack_ns,0.037337
bhangra_css_eco,synth_cells,54959
bhangra_css_eco,timed_endpoints,46045
bhangra_css_eco,wire_length_um,276666
bhangra_css_lp,bench_latency_cycles,4156
bhangra_css_lp,bench_msps,500
bhangra_css_lp,cell_area_um2,9538.78
bhangra_css_lp,core_area_um2,31965.2
bhangra_css_lp,die_area_um2,32764.2
bhangra_css_lp,die_aspect,1.6
bhangra_css_lp,excepted_endpoints,1498
bhangra_css_lp,exceptions,16
bhangra_css_lp,hold_slack_ns,0.002603
bhangra_css_lp,max_delays_ns,11
bhangra_css_lp,period_ns,1
bhangra_css_lp,power_mw,89.7477
bhangra_css_lp,setup_slack_ns,0.030145
bhangra_css_lp,synth_cells,56016
bhangra_css_lp,timed_endpoints,46733
bhangra_css_lp,wire_length_um,284865
bhangra_css_m11,bench_latency_cycles,4156
bhangra_css_m11,bench_msps,500
bhangra_css_m11,cell_area_um2,9599.18
bhangra_css_m11,core_area_um2,31965.2
bhangra_css_m11,die_area_um2,32764.2
bhangra_css_m11,die_aspect,1.6
bhangra_css_m11,excepted_endpoints,1496
bhangra_css_m11,exceptions,16
bhangra_css_m11,hold_slack_ns,0.008614
bhangra_css_m11,max_delays_ns,11
bhangra_css_m11,period_ns,1
bhangra_css_m11,power_mw,85.8386
bhangra_css_m11,setup_slack_ns,0.036824
bhangra_css_m11,synth_cells,55946
bhangra_css_m11,timed_endpoints,47059
bhangra_css_m11,wire_length_um,282904
bhangra_css_rev3,bench_latency_cycles,4156
bhangra_css_rev3,bench_msps,500
bhangra_css_rev3,cell_area_um2,9369.68
bhangra_css_rev3,cells_touched,0
bhangra_css_rev3,core_area_um2,31965.2
bhangra_css_rev3,die_area_um2,32764.2
bhangra_css_rev3,die_aspect,1.6
bhangra_css_rev3,excepted_endpoints,1486
bhangra_css_rev3,exceptions,16
bhangra_css_rev3,hold_slack_ns,0.008647
bhangra_css_rev3,max_delays_ns,11
bhangra_css_rev3,period_ns,1
bhangra_css_rev3,power_mw,108.436
bhangra_css_rev3,setup_slack_ns,0.037337
bhangra_css_rev3,synth_cells,54864
bhangra_css_rev3,timed_endpoints,46049
bhangra_css_rev3,wire_length_um,277315
bhangra_css_rev4,bench_latency_cycles,4156
bhangra_css_rev4,bench_msps,500
bhangra_css_rev4,cell_area_um2,9379.87
bhangra_css_rev4,cells_touched,97
bhangra_css_rev4,core_area_um2,31965.2
bhangra_css_rev4,die_area_um2,32764.2
bhangra_css_rev4,die_aspect,1.6
bhangra_css_rev4,excepted_endpoints,1490
bhangra_css_rev4,exceptions,16
bhangra_css_rev4,hold_slack_ns,0.008647
bhangra_css_rev4,max_delays_ns,11
bhangra_css_rev4,period_ns,1
bhangra_css_rev4,power_mw,108.452
bhangra_css_rev4,setup_slack_ns,0.03731
bhangra_css_rev4,synth_cells,55404
bhangra_css_rev4,timed_endpoints,46085
bhangra_css_rev4,wire_length_um,279787
