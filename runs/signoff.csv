name,figure,value
bhangra_css,bench_latency_cycles,4156
bhangra_css,bench_msps,500
bhangra_css,cell_area_um2,9370.04
bhangra_css,core_area_um2,31965.2
bhangra_css,die_area_um2,32764.2
bhangra_css,die_aspect,1.6
bhangra_css,excepted_endpoints,1392
bhangra_css,exceptions,16
bhangra_css,hold_slack_ns,0.008797
bhangra_css,max_delays_ns,11
bhangra_css,period_ns,1
bhangra_css,power_mw,108.722
bhangra_css,setup_slack_ns,0.042225
bhangra_css,synth_cells,54861
bhangra_css,timed_endpoints,45857
bhangra_css,wire_length_um,273562
bhangra_css_1100,bench_latency_cycles,4156
bhangra_css_1100,bench_msps,550.1
bhangra_css_1100,cell_area_um2,9607.68
bhangra_css_1100,core_area_um2,31965.2
bhangra_css_1100,die_area_um2,32764.2
bhangra_css_1100,die_aspect,1.6
bhangra_css_1100,excepted_endpoints,1396
bhangra_css_1100,exceptions,16
bhangra_css_1100,hold_slack_ns,0.008335
bhangra_css_1100,max_delays_ns,10.909
bhangra_css_1100,period_ns,0.909
bhangra_css_1100,power_mw,120.016
bhangra_css_1100,setup_slack_ns,0.03062
bhangra_css_1100,synth_cells,56794
bhangra_css_1100,timed_endpoints,45865
bhangra_css_1100,wire_length_um,282133
bhangra_css_compact,bench_latency_cycles,4156
bhangra_css_compact,bench_msps,500
bhangra_css_compact,cell_area_um2,9342.31
bhangra_css_compact,core_area_um2,25492.1
bhangra_css_compact,die_area_um2,26206.2
bhangra_css_compact,die_aspect,1.6
bhangra_css_compact,excepted_endpoints,1396
bhangra_css_compact,exceptions,16
bhangra_css_compact,hold_slack_ns,0.004852
bhangra_css_compact,max_delays_ns,11
bhangra_css_compact,period_ns,1
bhangra_css_compact,power_mw,108.688
bhangra_css_compact,setup_slack_ns,0.037376
bhangra_css_compact,synth_cells,54666
bhangra_css_compact,timed_endpoints,45865
bhangra_css_compact,wire_length_um,280388
bhangra_css_eco,bench_latency_cycles,4156
bhangra_css_eco,bench_msps,500
bhangra_css_eco,cell_area_um2,9375.87
bhangra_css_eco,cells_touched,50
bhangra_css_eco,core_area_um2,31965.2
bhangra_css_eco,die_area_um2,32764.2
bhangra_css_eco,die_aspect,1.6
bhangra_css_eco,excepted_endpoints,1392
bhangra_css_eco,exceptions,16
bhangra_css_eco,hold_slack_ns,0.008748
bhangra_css_eco,max_delays_ns,11
bhangra_css_eco,period_ns,1
bhangra_css_eco,power_mw,108.743
bhangra_css_eco,setup_slack_ns,0.042225
bhangra_css_eco,synth_cells,54861
bhangra_css_eco,timed_endpoints,45857
bhangra_css_eco,wire_length_um,276601
bhangra_css_lp,bench_latency_cycles,4156
bhangra_css_lp,bench_msps,500
bhangra_css_lp,cell_area_um2,9434.32
bhangra_css_lp,core_area_um2,31965.2
bhangra_css_lp,die_area_um2,32764.2
bhangra_css_lp,die_aspect,1.6
bhangra_css_lp,excepted_endpoints,1408
bhangra_css_lp,exceptions,16
bhangra_css_lp,hold_slack_ns,0.008718
bhangra_css_lp,max_delays_ns,11
bhangra_css_lp,period_ns,1
bhangra_css_lp,power_mw,89.6242
bhangra_css_lp,setup_slack_ns,0.036036
bhangra_css_lp,synth_cells,55795
bhangra_css_lp,timed_endpoints,46545
bhangra_css_lp,wire_length_um,283816
bhangra_css_m11,bench_latency_cycles,4156
bhangra_css_m11,bench_msps,500
bhangra_css_m11,cell_area_um2,9545.56
bhangra_css_m11,core_area_um2,31965.2
bhangra_css_m11,die_area_um2,32764.2
bhangra_css_m11,die_aspect,1.6
bhangra_css_m11,excepted_endpoints,1406
bhangra_css_m11,exceptions,16
bhangra_css_m11,hold_slack_ns,0.007441
bhangra_css_m11,max_delays_ns,11
bhangra_css_m11,period_ns,1
bhangra_css_m11,power_mw,85.7961
bhangra_css_m11,setup_slack_ns,0.030306
bhangra_css_m11,synth_cells,55592
bhangra_css_m11,timed_endpoints,46871
bhangra_css_m11,wire_length_um,283097
bhangra_css_rev3,bench_latency_cycles,4156
bhangra_css_rev3,bench_msps,500
bhangra_css_rev3,cell_area_um2,9375.87
bhangra_css_rev3,cells_touched,0
bhangra_css_rev3,core_area_um2,31965.2
bhangra_css_rev3,die_area_um2,32764.2
bhangra_css_rev3,die_aspect,1.6
bhangra_css_rev3,excepted_endpoints,1396
bhangra_css_rev3,exceptions,16
bhangra_css_rev3,hold_slack_ns,0.008699
bhangra_css_rev3,max_delays_ns,11
bhangra_css_rev3,period_ns,1
bhangra_css_rev3,power_mw,108.746
bhangra_css_rev3,setup_slack_ns,0.042223
bhangra_css_rev3,synth_cells,54990
bhangra_css_rev3,timed_endpoints,45861
bhangra_css_rev3,wire_length_um,277045
bhangra_css_rev4,bench_latency_cycles,4156
bhangra_css_rev4,bench_msps,500
bhangra_css_rev4,cell_area_um2,9386.12
bhangra_css_rev4,cells_touched,99
bhangra_css_rev4,core_area_um2,31965.2
bhangra_css_rev4,die_area_um2,32764.2
bhangra_css_rev4,die_aspect,1.6
bhangra_css_rev4,excepted_endpoints,1400
bhangra_css_rev4,exceptions,16
bhangra_css_rev4,hold_slack_ns,0.008097
bhangra_css_rev4,max_delays_ns,11
bhangra_css_rev4,period_ns,1
bhangra_css_rev4,power_mw,108.754
bhangra_css_rev4,setup_slack_ns,0.042279
bhangra_css_rev4,synth_cells,54936
bhangra_css_rev4,timed_endpoints,45897
bhangra_css_rev4,wire_length_um,279357
