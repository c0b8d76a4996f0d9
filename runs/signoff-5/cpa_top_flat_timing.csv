mode,corner,clocks,annotated_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,crossing_setup_ps,crossing_hold_ps,result
func,slow,propagated,99.7,37.2,0.0,25.3,0.0,92.5,57.1,pass
func,fast,propagated,99.7,211.3,0.0,6.2,0.0,280.4,23.2,pass
shift,slow,propagated,99.7,4182.2,0.0,24.4,0.0,4595.1,57.1,pass
shift,fast,propagated,99.7,4256.1,0.0,6.2,0.0,4746.1,23.2,pass
