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
