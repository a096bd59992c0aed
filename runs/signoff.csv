name,figure,value
lsched_port,bench_line_cycles,960
lsched_port,bench_line_gap,0
lsched_port,cell_area_um2,4499.36
lsched_port,core_area_um2,9429.98
lsched_port,die_area_um2,9922.2
lsched_port,excepted_endpoints,648
lsched_port,exceptions,12
lsched_port,hold_slack_ns,0.01211
lsched_port,max_delays_ns,2.193
lsched_port,period_ns,0.943
lsched_port,power_mw,8.64744
lsched_port,setup_slack_ns,0.15575
lsched_port,synth_cells,23944
lsched_port,timed_endpoints,38856
lsched_port,wire_length_um,146436
lsched_port_1_2,bench_line_cycles,960
lsched_port_1_2,bench_line_gap,0
lsched_port_1_2,cell_area_um2,4516.75
lsched_port_1_2,core_area_um2,9429.98
lsched_port_1_2,die_area_um2,9922.2
lsched_port_1_2,excepted_endpoints,648
lsched_port_1_2,exceptions,12
lsched_port_1_2,hold_slack_ns,0.01212
lsched_port_1_2,max_delays_ns,2.193
lsched_port_1_2,period_ns,0.943
lsched_port_1_2,power_mw,8.66043
lsched_port_1_2,setup_slack_ns,0.15568
lsched_port_1_2,synth_cells,24174
lsched_port_1_2,timed_endpoints,38892
lsched_port_1_2,wire_length_um,148558
lsched_port_1_3,bench_line_cycles,960
lsched_port_1_3,bench_line_gap,0
lsched_port_1_3,cell_area_um2,4463
lsched_port_1_3,core_area_um2,9429.98
lsched_port_1_3,die_area_um2,9922.2
lsched_port_1_3,excepted_endpoints,648
lsched_port_1_3,exceptions,12
lsched_port_1_3,hold_slack_ns,0.00797
lsched_port_1_3,max_delays_ns,2.193
lsched_port_1_3,period_ns,0.943
lsched_port_1_3,power_mw,8.66162
lsched_port_1_3,setup_slack_ns,0.156252
lsched_port_1_3,synth_cells,24174
lsched_port_1_3,timed_endpoints,38892
lsched_port_1_3,wire_length_um,148472
lsched_port_1_4,bench_line_cycles,960
lsched_port_1_4,bench_line_gap,0
lsched_port_1_4,cell_area_um2,4549.47
lsched_port_1_4,core_area_um2,9429.98
lsched_port_1_4,die_area_um2,9922.2
lsched_port_1_4,excepted_endpoints,648
lsched_port_1_4,exceptions,12
lsched_port_1_4,hold_slack_ns,0.009203
lsched_port_1_4,max_delays_ns,2.193
lsched_port_1_4,period_ns,0.943
lsched_port_1_4,power_mw,8.73435
lsched_port_1_4,setup_slack_ns,0.12203
lsched_port_1_4,synth_cells,24228
lsched_port_1_4,timed_endpoints,39144
lsched_port_1_4,wire_length_um,153359
lsched_top,bench_line_cycles,960
lsched_top,bench_line_gap,0
lsched_top,cell_area_um2,5859.47
lsched_top,core_area_um2,215164
lsched_top,die_area_um2,217194
lsched_top,excepted_endpoints,512
lsched_top,exceptions,14
lsched_top,hold_slack_ns,0.018962
lsched_top,max_delays_ns,2.193
lsched_top,period_ns,0.943
lsched_top,power_mw,154.729
lsched_top,setup_slack_ns,0.02394
lsched_top,synth_cells,24654
lsched_top,timed_endpoints,49262
lsched_top,wire_length_um,756714
lsched_top_1_2,bench_line_cycles,960
lsched_top_1_2,bench_line_gap,0
lsched_top_1_2,cell_area_um2,5913.31
lsched_top_1_2,core_area_um2,215164
lsched_top_1_2,die_area_um2,217194
lsched_top_1_2,excepted_endpoints,512
lsched_top_1_2,exceptions,14
lsched_top_1_2,hold_slack_ns,0.017357
lsched_top_1_2,max_delays_ns,2.193
lsched_top_1_2,period_ns,0.943
lsched_top_1_2,power_mw,154.891
lsched_top_1_2,setup_slack_ns,0.026692
lsched_top_1_2,synth_cells,24489
lsched_top_1_2,timed_endpoints,49376
lsched_top_1_2,wire_length_um,762123
lsched_top_1_3,bench_line_cycles,960
lsched_top_1_3,bench_line_gap,0
lsched_top_1_3,cell_area_um2,5310.3
lsched_top_1_3,core_area_um2,215164
lsched_top_1_3,die_area_um2,217194
lsched_top_1_3,excepted_endpoints,512
lsched_top_1_3,exceptions,14
lsched_top_1_3,hold_slack_ns,0.002195
lsched_top_1_3,max_delays_ns,2.193
lsched_top_1_3,period_ns,0.943
lsched_top_1_3,power_mw,85.4326
lsched_top_1_3,setup_slack_ns,0.036684
lsched_top_1_3,synth_cells,24489
lsched_top_1_3,timed_endpoints,49376
lsched_top_1_3,wire_length_um,755202
lsched_top_1_4,bench_line_cycles,960
lsched_top_1_4,bench_line_gap,0
lsched_top_1_4,cell_area_um2,5914.22
lsched_top_1_4,core_area_um2,215164
lsched_top_1_4,die_area_um2,217194
lsched_top_1_4,excepted_endpoints,512
lsched_top_1_4,exceptions,14
lsched_top_1_4,hold_slack_ns,0.01784
lsched_top_1_4,max_delays_ns,2.193
lsched_top_1_4,period_ns,0.943
lsched_top_1_4,power_mw,155.483
lsched_top_1_4,setup_slack_ns,0.026661
lsched_top_1_4,synth_cells,24586
lsched_top_1_4,timed_endpoints,49376
lsched_top_1_4,wire_length_um,762655
lsched_top_eco,bench_line_cycles,960
lsched_top_eco,bench_line_gap,0
lsched_top_eco,cell_area_um2,5913.76
lsched_top_eco,core_area_um2,215164
lsched_top_eco,die_area_um2,217194
lsched_top_eco,excepted_endpoints,512
lsched_top_eco,exceptions,14
lsched_top_eco,hold_slack_ns,0.017299
lsched_top_eco,max_delays_ns,2.193
lsched_top_eco,period_ns,0.943
lsched_top_eco,power_mw,154.768
lsched_top_eco,setup_slack_ns,0.026697
lsched_top_eco,synth_cells,24506
lsched_top_eco,timed_endpoints,49376
lsched_top_eco,wire_length_um,762085
