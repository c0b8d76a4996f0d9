level,corner,pin_to_sink_budget_ps,tolerance_ps,first_budget_ps,rebudgets
cpa_bank,slow,137.0,20,153.5,1
cpa_bank,fast,83.5,20,91.5,1
