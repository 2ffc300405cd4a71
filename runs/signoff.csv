name,figure,value
gc_lane,bench_retired_per_kcycle,500
gc_lane,cell_area_um2,295506
gc_lane,core_area_um2,874250
gc_lane,die_area_um2,891106
gc_lane,excepted_endpoints,0
gc_lane,exceptions,3
gc_lane,hold_slack_ns,0.108742
gc_lane,period_ns,8.7
gc_lane,power_mw,9.96601
gc_lane,setup_slack_ns,0.624744
gc_lane,synth_cells,14165
gc_lane,timed_endpoints,11241
gc_lane,wire_length_um,1.04794e+06
gc_lane_g125,bench_retired_per_kcycle,500
gc_lane_g125,cell_area_um2,303729
gc_lane_g125,core_area_um2,874250
gc_lane_g125,die_area_um2,891106
gc_lane_g125,excepted_endpoints,0
gc_lane_g125,exceptions,3
gc_lane_g125,hold_slack_ns,0.100979
gc_lane_g125,period_ns,8
gc_lane_g125,power_mw,10.7597
gc_lane_g125,setup_slack_ns,0.246657
gc_lane_g125,synth_cells,14171
gc_lane_g125,timed_endpoints,11241
gc_lane_g125,wire_length_um,1.12792e+06
gc_lane_lp,bench_retired_per_kcycle,500
gc_lane_lp,cell_area_um2,288927
gc_lane_lp,core_area_um2,874250
gc_lane_lp,die_area_um2,891106
gc_lane_lp,excepted_endpoints,0
gc_lane_lp,exceptions,3
gc_lane_lp,hold_slack_ns,0.114881
gc_lane_lp,period_ns,8.7
gc_lane_lp,power_mw,3.47613
gc_lane_lp,setup_slack_ns,0.725433
gc_lane_lp,synth_cells,12220
gc_lane_lp,timed_endpoints,11303
gc_lane_lp,wire_length_um,990896
gc_lane_spares,bench_retired_per_kcycle,500
gc_lane_spares,cell_area_um2,302110
gc_lane_spares,core_area_um2,874250
gc_lane_spares,die_area_um2,891106
gc_lane_spares,excepted_endpoints,0
gc_lane_spares,exceptions,3
gc_lane_spares,hold_slack_ns,0.110132
gc_lane_spares,period_ns,8.7
gc_lane_spares,power_mw,9.96846
gc_lane_spares,setup_slack_ns,0.624386
gc_lane_spares,synth_cells,14165
gc_lane_spares,timed_endpoints,11241
gc_lane_spares,wire_length_um,1.05469e+06
sequim_gc,bench_retired_per_kcycle,500
sequim_gc,cell_area_um2,513388
sequim_gc,core_area_um2,4.93518e+06
sequim_gc,die_area_um2,4.93518e+06
sequim_gc,excepted_endpoints,4
sequim_gc,exceptions,8
sequim_gc,hold_slack_ns,0.110974
sequim_gc,max_delays_ns,26.1
sequim_gc,period_ns,8.7
sequim_gc,power_mw,83.273
sequim_gc,setup_slack_ns,0.435233
sequim_gc,synth_cells,21997
sequim_gc,timed_endpoints,23222
sequim_gc,wire_length_um,1.83456e+06
sequim_gc_eco,bench_retired_per_kcycle,500
sequim_gc_eco,cell_area_um2,515074
sequim_gc_eco,core_area_um2,4.93518e+06
sequim_gc_eco,die_area_um2,4.93518e+06
sequim_gc_eco,excepted_endpoints,4
sequim_gc_eco,exceptions,8
sequim_gc_eco,hold_slack_ns,0.110973
sequim_gc_eco,max_delays_ns,26.1
sequim_gc_eco,period_ns,8.7
sequim_gc_eco,power_mw,83.3615
sequim_gc_eco,setup_slack_ns,0.433718
sequim_gc_eco,synth_cells,22038
sequim_gc_eco,timed_endpoints,23302
sequim_gc_eco,wire_length_um,1.84856e+06
sequim_gc_g125,bench_retired_per_kcycle,500
sequim_gc_g125,cell_area_um2,529337
sequim_gc_g125,core_area_um2,4.93518e+06
sequim_gc_g125,die_area_um2,4.93518e+06
sequim_gc_g125,excepted_endpoints,4
sequim_gc_g125,exceptions,8
sequim_gc_g125,hold_slack_ns,0.112574
sequim_gc_g125,max_delays_ns,24
sequim_gc_g125,period_ns,8
sequim_gc_g125,power_mw,90.44
sequim_gc_g125,setup_slack_ns,0.235286
sequim_gc_g125,synth_cells,22145
sequim_gc_g125,timed_endpoints,23306
sequim_gc_g125,wire_length_um,2.11013e+06
sequim_gc_g125_strobe,bench_retired_per_kcycle,500
sequim_gc_g125_strobe,cell_area_um2,529337
sequim_gc_g125_strobe,core_area_um2,4.93518e+06
sequim_gc_g125_strobe,die_area_um2,4.93518e+06
sequim_gc_g125_strobe,excepted_endpoints,4
sequim_gc_g125_strobe,exceptions,8
sequim_gc_g125_strobe,hold_slack_ns,0.112574
sequim_gc_g125_strobe,max_delays_ns,24
sequim_gc_g125_strobe,period_ns,8
sequim_gc_g125_strobe,power_mw,90.4415
sequim_gc_g125_strobe,setup_slack_ns,0.235744
sequim_gc_g125_strobe,synth_cells,22090
sequim_gc_g125_strobe,timed_endpoints,23306
sequim_gc_g125_strobe,wire_length_um,2.11222e+06
sequim_gc_hold,bench_retired_per_kcycle,500
sequim_gc_hold,cell_area_um2,524980
sequim_gc_hold,core_area_um2,4.93518e+06
sequim_gc_hold,die_area_um2,4.93518e+06
sequim_gc_hold,excepted_endpoints,4
sequim_gc_hold,exceptions,8
sequim_gc_hold,hold_slack_ns,0.110974
sequim_gc_hold,max_delays_ns,26.1
sequim_gc_hold,period_ns,8.7
sequim_gc_hold,power_mw,82.8627
sequim_gc_hold,setup_slack_ns,0.408614
sequim_gc_hold,synth_cells,22109
sequim_gc_hold,timed_endpoints,23306
sequim_gc_hold,wire_length_um,1.86429e+06
sequim_gc_lp,bench_retired_per_kcycle,500
sequim_gc_lp,cell_area_um2,514684
sequim_gc_lp,core_area_um2,4.93518e+06
sequim_gc_lp,die_area_um2,4.93518e+06
sequim_gc_lp,excepted_endpoints,4
sequim_gc_lp,exceptions,8
sequim_gc_lp,hold_slack_ns,0.099597
sequim_gc_lp,max_delays_ns,26.1
sequim_gc_lp,period_ns,8.7
sequim_gc_lp,power_mw,45.3055
sequim_gc_lp,setup_slack_ns,0.326063
sequim_gc_lp,synth_cells,17875
sequim_gc_lp,timed_endpoints,23482
sequim_gc_lp,wire_length_um,2.02816e+06
sequim_gc_lp_strobe,bench_retired_per_kcycle,500
sequim_gc_lp_strobe,cell_area_um2,514684
sequim_gc_lp_strobe,core_area_um2,4.93518e+06
sequim_gc_lp_strobe,die_area_um2,4.93518e+06
sequim_gc_lp_strobe,excepted_endpoints,4
sequim_gc_lp_strobe,exceptions,8
sequim_gc_lp_strobe,hold_slack_ns,0.099597
sequim_gc_lp_strobe,max_delays_ns,26.1
sequim_gc_lp_strobe,period_ns,8.7
sequim_gc_lp_strobe,power_mw,45.3072
sequim_gc_lp_strobe,setup_slack_ns,0.325899
sequim_gc_lp_strobe,synth_cells,17890
sequim_gc_lp_strobe,timed_endpoints,23482
sequim_gc_lp_strobe,wire_length_um,2.02925e+06
sequim_gc_spares,bench_retired_per_kcycle,500
sequim_gc_spares,cell_area_um2,524980
sequim_gc_spares,core_area_um2,4.93518e+06
sequim_gc_spares,die_area_um2,4.93518e+06
sequim_gc_spares,excepted_endpoints,4
sequim_gc_spares,exceptions,8
sequim_gc_spares,hold_slack_ns,0.110974
sequim_gc_spares,max_delays_ns,26.1
sequim_gc_spares,period_ns,8.7
sequim_gc_spares,power_mw,83.3798
sequim_gc_spares,setup_slack_ns,0.433714
sequim_gc_spares,synth_cells,22038
sequim_gc_spares,timed_endpoints,23302
sequim_gc_spares,wire_length_um,1.85897e+06
sequim_gc_strobe,bench_retired_per_kcycle,500
sequim_gc_strobe,cell_area_um2,524980
sequim_gc_strobe,core_area_um2,4.93518e+06
sequim_gc_strobe,die_area_um2,4.93518e+06
sequim_gc_strobe,excepted_endpoints,4
sequim_gc_strobe,exceptions,8
sequim_gc_strobe,hold_slack_ns,0.110974
sequim_gc_strobe,max_delays_ns,26.1
sequim_gc_strobe,period_ns,8.7
sequim_gc_strobe,power_mw,82.8654
sequim_gc_strobe,setup_slack_ns,0.408207
sequim_gc_strobe,synth_cells,22082
sequim_gc_strobe,timed_endpoints,23306
sequim_gc_strobe,wire_length_um,1.86795e+06
