name,figure,value
bhangra_css,bench_latency_cycles,4156
bhangra_css,bench_msps,500
bhangra_css,cell_area_um2,9367.13
bhangra_css,core_area_um2,31965.2
bhangra_css,die_area_um2,32764.2
bhangra_css,die_aspect,1.6
bhangra_css,excepted_endpoints,1394
bhangra_css,exceptions,16
bhangra_css,hold_slack_ns,0.008367
bhangra_css,max_delays_ns,11
bhangra_css,period_ns,1
bhangra_css,power_mw,108.766
bhangra_css,setup_slack_ns,0.039984
bhangra_css,synth_cells,54887
bhangra_css,timed_endpoints,45889
bhangra_css,wire_length_um,277280
bhangra_css_1100,bench_latency_cycles,4156
bhangra_css_1100,bench_msps,550.1
bhangra_css_1100,cell_area_um2,9507.31
bhangra_css_1100,core_area_um2,31965.2
bhangra_css_1100,die_area_um2,32764.2
bhangra_css_1100,die_aspect,1.6
bhangra_css_1100,excepted_endpoints,1398
bhangra_css_1100,exceptions,16
bhangra_css_1100,hold_slack_ns,0.005991
bhangra_css_1100,max_delays_ns,10.909
bhangra_css_1100,period_ns,0.909
bhangra_css_1100,power_mw,119.584
bhangra_css_1100,setup_slack_ns,0.027175
bhangra_css_1100,synth_cells,55060
bhangra_css_1100,timed_endpoints,45897
bhangra_css_1100,wire_length_um,280830
bhangra_css_compact,bench_latency_cycles,4156
bhangra_css_compact,bench_msps,500
bhangra_css_compact,cell_area_um2,9390.93
bhangra_css_compact,core_area_um2,25492.1
bhangra_css_compact,die_area_um2,26206.2
bhangra_css_compact,die_aspect,1.6
bhangra_css_compact,excepted_endpoints,1398
bhangra_css_compact,exceptions,16
bhangra_css_compact,hold_slack_ns,0.008428
bhangra_css_compact,max_delays_ns,11
bhangra_css_compact,period_ns,1
bhangra_css_compact,power_mw,108.582
bhangra_css_compact,setup_slack_ns,0.038488
bhangra_css_compact,synth_cells,54883
bhangra_css_compact,timed_endpoints,45897
bhangra_css_compact,wire_length_um,279541
bhangra_css_eco,bench_latency_cycles,4156
bhangra_css_eco,bench_msps,500
bhangra_css_eco,cell_area_um2,9388.47
bhangra_css_eco,cells_touched,148
bhangra_css_eco,core_area_um2,31965.2
bhangra_css_eco,die_area_um2,32764.2
bhangra_css_eco,die_aspect,1.6
bhangra_css_eco,excepted_endpoints,1400
bhangra_css_eco,exceptions,16
bhangra_css_eco,hold_slack_ns,0.008797
bhangra_css_eco,max_delays_ns,11
bhangra_css_eco,period_ns,1
bhangra_css_eco,power_mw,108.737
bhangra_css_eco,setup_slack_ns,0.042606
bhangra_css_eco,synth_cells,54887
bhangra_css_eco,timed_endpoints,45892
bhangra_css_eco,wire_length_um,279358
bhangra_css_lp,bench_latency_cycles,4156
bhangra_css_lp,bench_msps,500
bhangra_css_lp,cell_area_um2,9497.76
bhangra_css_lp,core_area_um2,31965.2
bhangra_css_lp,die_area_um2,32764.2
bhangra_css_lp,die_aspect,1.6
bhangra_css_lp,excepted_endpoints,1410
bhangra_css_lp,exceptions,16
bhangra_css_lp,hold_slack_ns,0.007027
bhangra_css_lp,max_delays_ns,11
bhangra_css_lp,period_ns,1
bhangra_css_lp,power_mw,89.7458
bhangra_css_lp,setup_slack_ns,0.03543
bhangra_css_lp,synth_cells,55208
bhangra_css_lp,timed_endpoints,46577
bhangra_css_lp,wire_length_um,283278
bhangra_css_m11,bench_latency_cycles,4156
bhangra_css_m11,bench_msps,500
bhangra_css_m11,cell_area_um2,9567.06
bhangra_css_m11,core_area_um2,31965.2
bhangra_css_m11,die_area_um2,32764.2
bhangra_css_m11,die_aspect,1.6
bhangra_css_m11,excepted_endpoints,1408
bhangra_css_m11,exceptions,16
bhangra_css_m11,hold_slack_ns,0.007847
bhangra_css_m11,max_delays_ns,11
bhangra_css_m11,period_ns,1
bhangra_css_m11,power_mw,85.7197
bhangra_css_m11,setup_slack_ns,0.030783
bhangra_css_m11,synth_cells,55699
bhangra_css_m11,timed_endpoints,46903
bhangra_css_m11,wire_length_um,282355
bhangra_css_rev3,bench_latency_cycles,4156
bhangra_css_rev3,bench_msps,500
bhangra_css_rev3,cell_area_um2,9388.47
bhangra_css_rev3,cells_touched,0
bhangra_css_rev3,core_area_um2,31965.2
bhangra_css_rev3,die_area_um2,32764.2
bhangra_css_rev3,die_aspect,1.6
bhangra_css_rev3,excepted_endpoints,1404
bhangra_css_rev3,exceptions,16
bhangra_css_rev3,hold_slack_ns,0.008797
bhangra_css_rev3,max_delays_ns,11
bhangra_css_rev3,period_ns,1
bhangra_css_rev3,power_mw,108.741
bhangra_css_rev3,setup_slack_ns,0.042606
bhangra_css_rev3,synth_cells,54802
bhangra_css_rev3,timed_endpoints,45896
bhangra_css_rev3,wire_length_um,279799
bhangra_css_rev4,bench_latency_cycles,4156
bhangra_css_rev4,bench_msps,500
bhangra_css_rev4,cell_area_um2,9398.72
bhangra_css_rev4,cells_touched,99
bhangra_css_rev4,core_area_um2,31965.2
bhangra_css_rev4,die_area_um2,32764.2
bhangra_css_rev4,die_aspect,1.6
bhangra_css_rev4,excepted_endpoints,1408
bhangra_css_rev4,exceptions,16
bhangra_css_rev4,hold_slack_ns,0.008797
bhangra_css_rev4,max_delays_ns,11
bhangra_css_rev4,period_ns,1
bhangra_css_rev4,power_mw,108.754
bhangra_css_rev4,setup_slack_ns,0.042723
bhangra_css_rev4,synth_cells,55009
bhangra_css_rev4,timed_endpoints,45932
bhangra_css_rev4,wire_length_um,281937
