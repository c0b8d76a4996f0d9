name,figure,value
cpa_bank,cell_area_um2,2372.34
cpa_bank,core_area_um2,5262.8
cpa_bank,die_area_um2,5582.86
cpa_bank,excepted_endpoints,2
cpa_bank,exceptions,3
cpa_bank,hold_slack_ns,0.00719
cpa_bank,period_ns,1.111
cpa_bank,power_mw,15.4318
cpa_bank,setup_slack_ns,0.064499
cpa_bank,synth_cells,10901
cpa_bank,timed_endpoints,16366
cpa_bank,wire_length_um,99766.4
cpa_top,bench_cycles_per_1000_txn,780
cpa_top,bench_cycles_per_1000_txn_stride,780
cpa_top,bench_link_rx_cycles_per_100_lines,326
cpa_top,bench_link_tx_cycles_per_100_lines,326
cpa_top,bench_mesh_in_cycles_per_100_lines,322
cpa_top,bench_mesh_out_cycles_per_100_lines,331
cpa_top,bench_snoop_latency_cycles,8
cpa_top,cell_area_um2,9169.49
cpa_top,core_area_um2,43161.5
cpa_top,die_area_um2,92601
cpa_top,excepted_endpoints,8
cpa_top,exceptions,3
cpa_top,hold_slack_ns,0.005357
cpa_top,period_ns,1.111
cpa_top,power_mw,140.314
cpa_top,setup_slack_ns,0.030809
cpa_top,synth_cells,38018
cpa_top,timed_endpoints,62100
cpa_top,wire_length_um,1.42035e+06
