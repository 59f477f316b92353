name,figure,value
cne_subcarrier,bench_block_cycles,2286
cne_subcarrier,cell_area_um2,4916.45
cne_subcarrier,core_area_um2,16558.2
cne_subcarrier,die_area_um2,16558.2
cne_subcarrier,excepted_endpoints,0
cne_subcarrier,exceptions,2
cne_subcarrier,hold_slack_ns,0.001485
cne_subcarrier,period_ns,1
cne_subcarrier,power_mw,62.4717
cne_subcarrier,setup_slack_ns,0.022623
cne_subcarrier,synth_cells,25540
cne_subcarrier,timed_endpoints,23556
cne_subcarrier,wire_length_um,195266
