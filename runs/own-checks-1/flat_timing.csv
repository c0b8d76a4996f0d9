mode,corner,clocks,annotated_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,crossing_setup_ps,crossing_hold_ps,result
func,slow,propagated,99.7,18.0,0.0,14.1,0.0,56.3,47.1,pass
func,fast,propagated,99.7,173.0,0.0,5.4,0.0,273.7,21.9,pass
shift,slow,propagated,99.7,4191.3,0.0,14.1,0.0,4597.0,47.1,pass
shift,fast,propagated,99.7,4274.7,0.0,5.4,0.0,4739.4,21.9,pass
