mode,corner,clocks,annotated_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,crossing_setup_ps,crossing_hold_ps,result
func,slow,propagated,99.7,28.7,0.0,24.7,0.0,67.1,56.2,pass
func,fast,propagated,99.7,206.4,0.0,6.6,0.0,266.9,22.1,pass
shift,slow,propagated,99.7,4206.0,0.0,24.7,0.0,4585.7,56.2,pass
shift,fast,propagated,99.7,4262.2,0.0,6.6,0.0,4738.8,22.1,pass
