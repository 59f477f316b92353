name,figure,value
cne_subcarrier,bench_block_cycles,2286
cne_subcarrier,cell_area_um2,4877.59
cne_subcarrier,core_area_um2,16563.8
cne_subcarrier,die_area_um2,16563.8
cne_subcarrier,excepted_endpoints,128
cne_subcarrier,exceptions,3
cne_subcarrier,hold_slack_ns,0.006224
cne_subcarrier,max_delays_ns,0.93
cne_subcarrier,period_ns,1
cne_subcarrier,power_mw,62.5828
cne_subcarrier,setup_slack_ns,0.027762
cne_subcarrier,synth_cells,25543
cne_subcarrier,timed_endpoints,23568
cne_subcarrier,wire_length_um,200390
cne_subcarrier_b,bench_block_cycles,2286
cne_subcarrier_b,cell_area_um2,4893.02
cne_subcarrier_b,core_area_um2,16563.8
cne_subcarrier_b,die_area_um2,16563.8
cne_subcarrier_b,eco_cells,162
cne_subcarrier_b,excepted_endpoints,0
cne_subcarrier_b,exceptions,2
cne_subcarrier_b,hold_slack_ns,0.007181
cne_subcarrier_b,period_ns,1
cne_subcarrier_b,power_mw,62.5906
cne_subcarrier_b,setup_slack_ns,0.01248
cne_subcarrier_b,synth_cells,25682
cne_subcarrier_b,timed_endpoints,23578
cne_subcarrier_b,wire_length_um,201656
cne_subcarrier_c,bench_block_cycles,2286
cne_subcarrier_c,cell_area_um2,4939.67
cne_subcarrier_c,core_area_um2,16563.8
cne_subcarrier_c,die_area_um2,16563.8
cne_subcarrier_c,excepted_endpoints,0
cne_subcarrier_c,exceptions,2
cne_subcarrier_c,hold_slack_ns,0.005726
cne_subcarrier_c,period_ns,0.909
cne_subcarrier_c,power_mw,68.6642
cne_subcarrier_c,setup_slack_ns,0.015752
cne_subcarrier_c,synth_cells,26424
cne_subcarrier_c,timed_endpoints,23578
cne_subcarrier_c,wire_length_um,201369
cne_subcarrier_d,bench_block_cycles,2286
cne_subcarrier_d,cell_area_um2,4939.67
cne_subcarrier_d,core_area_um2,16563.8
cne_subcarrier_d,die_area_um2,16563.8
cne_subcarrier_d,eco_cells,0
cne_subcarrier_d,eco_nets,32
cne_subcarrier_d,excepted_endpoints,0
cne_subcarrier_d,exceptions,2
cne_subcarrier_d,hold_slack_ns,0.00593
cne_subcarrier_d,period_ns,0.909
cne_subcarrier_d,power_mw,68.6677
cne_subcarrier_d,setup_slack_ns,0.01573
cne_subcarrier_d,synth_cells,26490
cne_subcarrier_d,timed_endpoints,23584
cne_subcarrier_d,wire_length_um,201669
zorilla_cne,cell_area_um2,4026.16
zorilla_cne,core_area_um2,84130.1
zorilla_cne,die_area_um2,229346
zorilla_cne,excepted_endpoints,384
zorilla_cne,exceptions,15
zorilla_cne,hold_slack_ns,0.010077
zorilla_cne,max_delays_ns,1
zorilla_cne,period_ns,1
zorilla_cne,power_mw,504.753
zorilla_cne,setup_slack_ns,0.076543
zorilla_cne,synth_cells,13259
zorilla_cne,timed_endpoints,24494
zorilla_cne,wire_length_um,619525
zorilla_cne_b,cell_area_um2,4026.16
zorilla_cne_b,core_area_um2,84130.1
zorilla_cne_b,die_area_um2,229346
zorilla_cne_b,eco_cells,0
zorilla_cne_b,excepted_endpoints,384
zorilla_cne_b,exceptions,15
zorilla_cne_b,hold_slack_ns,0.010077
zorilla_cne_b,max_delays_ns,1
zorilla_cne_b,period_ns,1
zorilla_cne_b,power_mw,504.753
zorilla_cne_b,setup_slack_ns,0.076543
zorilla_cne_b,synth_cells,13259
zorilla_cne_b,timed_endpoints,24494
zorilla_cne_b,wire_length_um,619525
zorilla_cne_c,cell_area_um2,4157.38
zorilla_cne_c,core_area_um2,84130.1
zorilla_cne_c,die_area_um2,229346
zorilla_cne_c,excepted_endpoints,1352
zorilla_cne_c,exceptions,17
zorilla_cne_c,hold_slack_ns,0.010036
zorilla_cne_c,max_delays_ns,0.909
zorilla_cne_c,period_ns,0.909
zorilla_cne_c,power_mw,553.961
zorilla_cne_c,setup_slack_ns,0.047834
zorilla_cne_c,synth_cells,13267
zorilla_cne_c,timed_endpoints,24494
zorilla_cne_c,wire_length_um,621337
zorilla_cne_d,cell_area_um2,4157.38
zorilla_cne_d,core_area_um2,84130.1
zorilla_cne_d,die_area_um2,229346
zorilla_cne_d,eco_cells,0
zorilla_cne_d,excepted_endpoints,1352
zorilla_cne_d,exceptions,17
zorilla_cne_d,hold_slack_ns,0.010036
zorilla_cne_d,max_delays_ns,0.909
zorilla_cne_d,period_ns,0.909
zorilla_cne_d,power_mw,554.761
zorilla_cne_d,setup_slack_ns,0.047834
zorilla_cne_d,synth_cells,13267
zorilla_cne_d,timed_endpoints,24494
zorilla_cne_d,wire_length_um,621337
