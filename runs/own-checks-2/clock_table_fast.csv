corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps
fast,u_bank0,3703,231.4,246.0,238.3,14.6,151.2,87.1
fast,u_bank1,3703,228.0,242.7,235.0,14.6,149.8,85.2
fast,u_bank2,3703,231.5,246.2,238.5,14.6,152.9,85.6
fast,u_bank3,3703,233.6,248.2,240.5,14.6,154.4,86.1
fast,u_bank4,3703,230.8,245.4,237.7,14.6,150.6,87.1
fast,u_bank5,3703,234.6,249.2,241.5,14.6,156.0,85.5
fast,u_bank6,3703,229.0,243.7,236.0,14.6,150.4,85.6
fast,u_bank7,3703,233.5,248.1,240.4,14.6,155.0,85.4
fast,top,15727,226.6,255.5,236.9,29.0,,
fast,all,45351,226.6,255.5,237.9,29.0,,
