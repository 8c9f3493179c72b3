name,figure,value
rgm_lane,bench_symbol_cycles,32768
rgm_lane,cell_area_um2,2861.67
rgm_lane,core_area_um2,4263.89
rgm_lane,die_area_um2,4438.39
rgm_lane,excepted_endpoints,412
rgm_lane,exceptions,10
rgm_lane,hold_slack_ns,0.00698
rgm_lane,multicycles,10
rgm_lane,period_ns,0.8138
rgm_lane,power_mw,6.6809
rgm_lane,setup_slack_ns,0.029522
rgm_lane,synth_cells,13815
rgm_lane,timed_endpoints,18130
rgm_lane,wire_length_um,81096.7
rgm_lane-r11,bench_symbol_cycles,32768
rgm_lane-r11,cell_area_um2,2888.91
rgm_lane-r11,core_area_um2,4263.89
rgm_lane-r11,die_area_um2,4438.39
rgm_lane-r11,excepted_endpoints,412
rgm_lane-r11,exceptions,10
rgm_lane-r11,hold_slack_ns,0.007741
rgm_lane-r11,multicycles,10
rgm_lane-r11,period_ns,0.8138
rgm_lane-r11,power_mw,6.6708
rgm_lane-r11,setup_slack_ns,0.032805
rgm_lane-r11,synth_cells,13815
rgm_lane-r11,timed_endpoints,18130
rgm_lane-r11,wire_length_um,77612.2
rgm_lane-r20,bench_symbol_cycles,32768
rgm_lane-r20,cell_area_um2,2927.12
rgm_lane-r20,core_area_um2,4263.89
rgm_lane-r20,die_area_um2,4438.39
rgm_lane-r20,excepted_endpoints,412
rgm_lane-r20,exceptions,10
rgm_lane-r20,hold_slack_ns,0.00905
rgm_lane-r20,multicycles,10
rgm_lane-r20,period_ns,0.8138
rgm_lane-r20,power_mw,5.58695
rgm_lane-r20,setup_slack_ns,0.034684
rgm_lane-r20,synth_cells,13757
rgm_lane-r20,timed_endpoints,18164
rgm_lane-r20,wire_length_um,78135.9
rgm_lane-r21,bench_symbol_cycles,32768
rgm_lane-r21,cell_area_um2,2963.02
rgm_lane-r21,core_area_um2,4263.89
rgm_lane-r21,die_area_um2,4438.39
rgm_lane-r21,excepted_endpoints,412
rgm_lane-r21,exceptions,10
rgm_lane-r21,hold_slack_ns,0.010813
rgm_lane-r21,multicycles,10
rgm_lane-r21,period_ns,0.8138
rgm_lane-r21,power_mw,5.40583
rgm_lane-r21,setup_slack_ns,0.016896
rgm_lane-r21,synth_cells,13757
rgm_lane-r21,timed_endpoints,18164
rgm_lane-r21,wire_length_um,79876.7
rgm_lane-r22,bench_symbol_cycles,32768
rgm_lane-r22,cell_area_um2,2963.02
rgm_lane-r22,core_area_um2,4263.89
rgm_lane-r22,die_area_um2,4438.39
rgm_lane-r22,excepted_endpoints,412
rgm_lane-r22,exceptions,10
rgm_lane-r22,hold_slack_ns,0.010813
rgm_lane-r22,multicycles,10
rgm_lane-r22,period_ns,0.8138
rgm_lane-r22,power_mw,5.40583
rgm_lane-r22,setup_slack_ns,0.016896
rgm_lane-r22,synth_cells,13757
rgm_lane-r22,timed_endpoints,18164
rgm_lane-r22,wire_length_um,79876.7
rgm_top,bench_symbol_cycles,32768
rgm_top,cell_area_um2,3839.13
rgm_top,core_area_um2,120580
rgm_top,die_area_um2,121590
rgm_top,excepted_endpoints,9604
rgm_top,exceptions,35
rgm_top,hold_slack_ns,0.002077
rgm_top,max_delays_ns,8.4414
rgm_top,multicycles,10
rgm_top,period_ns,0.8138
rgm_top,power_mw,238.165
rgm_top,setup_slack_ns,0.053988
rgm_top,synth_cells,12602
rgm_top,timed_endpoints,24980
rgm_top,wire_length_um,478814
rgm_top-r11,bench_symbol_cycles,32768
rgm_top-r11,cell_area_um2,3950.45
rgm_top-r11,core_area_um2,86668.2
rgm_top-r11,die_area_um2,87525.4
rgm_top-r11,excepted_endpoints,9604
rgm_top-r11,exceptions,35
rgm_top-r11,hold_slack_ns,0.011946
rgm_top-r11,max_delays_ns,8.4414
rgm_top-r11,multicycles,10
rgm_top-r11,period_ns,0.8138
rgm_top-r11,power_mw,238.478
rgm_top-r11,setup_slack_ns,0.067196
rgm_top-r11,synth_cells,12603
rgm_top-r11,timed_endpoints,24980
rgm_top-r11,wire_length_um,484459
rgm_top-r12,bench_symbol_cycles,32768
rgm_top-r12,cell_area_um2,3986.24
rgm_top-r12,core_area_um2,86668.2
rgm_top-r12,die_area_um2,87525.4
rgm_top-r12,excepted_endpoints,9612
rgm_top-r12,exceptions,35
rgm_top-r12,hold_slack_ns,0.012081
rgm_top-r12,max_delays_ns,8.4414
rgm_top-r12,multicycles,10
rgm_top-r12,period_ns,0.8138
rgm_top-r12,power_mw,238.503
rgm_top-r12,setup_slack_ns,0.067195
rgm_top-r12,synth_cells,12265
rgm_top-r12,timed_endpoints,25038
rgm_top-r12,wire_length_um,491167
rgm_top-r13,bench_symbol_cycles,32768
rgm_top-r13,cell_area_um2,3447.53
rgm_top-r13,core_area_um2,86668.2
rgm_top-r13,die_area_um2,87525.4
rgm_top-r13,excepted_endpoints,13985
rgm_top-r13,exceptions,36
rgm_top-r13,hold_slack_ns,0.012772
rgm_top-r13,max_delays_ns,8.4414
rgm_top-r13,multicycles,10
rgm_top-r13,period_ns,0.8138
rgm_top-r13,power_mw,237.53
rgm_top-r13,setup_slack_ns,0.051018
rgm_top-r13,synth_cells,12265
rgm_top-r13,timed_endpoints,25038
rgm_top-r13,wire_length_um,488490
rgm_top-r20,bench_symbol_cycles,32768
rgm_top-r20,cell_area_um2,3643.45
rgm_top-r20,core_area_um2,86668.2
rgm_top-r20,die_area_um2,87525.4
rgm_top-r20,excepted_endpoints,13999
rgm_top-r20,exceptions,36
rgm_top-r20,hold_slack_ns,0.013313
rgm_top-r20,max_delays_ns,8.4414
rgm_top-r20,multicycles,10
rgm_top-r20,period_ns,0.8138
rgm_top-r20,power_mw,149.165
rgm_top-r20,setup_slack_ns,0.05959
rgm_top-r20,synth_cells,12217
rgm_top-r20,timed_endpoints,25100
rgm_top-r20,wire_length_um,463335
rgm_top-r21,bench_symbol_cycles,32768
rgm_top-r21,cell_area_um2,3801.37
rgm_top-r21,core_area_um2,86668.2
rgm_top-r21,die_area_um2,87525.4
rgm_top-r21,excepted_endpoints,13989
rgm_top-r21,exceptions,36
rgm_top-r21,hold_slack_ns,0.012914
rgm_top-r21,max_delays_ns,8.4414
rgm_top-r21,multicycles,10
rgm_top-r21,period_ns,0.8138
rgm_top-r21,power_mw,147.823
rgm_top-r21,setup_slack_ns,0.031744
rgm_top-r21,synth_cells,12217
rgm_top-r21,timed_endpoints,25100
rgm_top-r21,wire_length_um,472837
rgm_top-r22,bench_symbol_cycles,32768
rgm_top-r22,cell_area_um2,3801.37
rgm_top-r22,core_area_um2,86668.2
rgm_top-r22,die_area_um2,87525.4
rgm_top-r22,excepted_endpoints,13989
rgm_top-r22,exceptions,36
rgm_top-r22,hold_slack_ns,0.012914
rgm_top-r22,max_delays_ns,8.4414
rgm_top-r22,multicycles,10
rgm_top-r22,period_ns,0.8138
rgm_top-r22,power_mw,147.823
rgm_top-r22,setup_slack_ns,0.031743
rgm_top-r22,synth_cells,12261
rgm_top-r22,timed_endpoints,25100
rgm_top-r22,wire_length_um,472897
