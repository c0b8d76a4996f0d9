name,figure,value
cpa_bank,cell_area_um2,2428.88
cpa_bank,core_area_um2,5262.8
cpa_bank,die_area_um2,5582.86
cpa_bank,excepted_endpoints,2
cpa_bank,exceptions,2
cpa_bank,hold_slack_ns,0.003103
cpa_bank,period_ns,1.111
cpa_bank,power_mw,15.987
cpa_bank,setup_slack_ns,0.058571
cpa_bank,synth_cells,11199
cpa_bank,timed_endpoints,20012
cpa_bank,wire_length_um,105073
cpa_top,bench_cycles_per_1000_txn,780
cpa_top,bench_link_rx_cycles_per_100_lines,300
cpa_top,bench_link_tx_cycles_per_100_lines,300
cpa_top,bench_mesh_in_cycles_per_100_lines,265
cpa_top,bench_mesh_out_cycles_per_100_lines,300
cpa_top,bench_snoop_latency_cycles,9
cpa_top,cell_area_um2,10789
cpa_top,core_area_um2,43161.5
cpa_top,die_area_um2,92601
cpa_top,excepted_endpoints,8
cpa_top,exceptions,2
cpa_top,hold_slack_ns,0.011987
cpa_top,period_ns,1.111
cpa_top,power_mw,146.122
cpa_top,setup_slack_ns,0.053798
cpa_top,synth_cells,45807
cpa_top,timed_endpoints,87076
cpa_top,wire_length_um,1.49727e+06
