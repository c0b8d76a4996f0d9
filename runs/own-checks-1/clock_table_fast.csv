corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps
fast,u_bank0,3685,202.0,212.9,207.0,11.0,123.8,83.2
fast,u_bank1,3685,209.2,220.1,214.2,11.0,131.0,83.2
fast,u_bank2,3685,202.8,213.7,207.8,10.9,123.2,84.6
fast,u_bank3,3685,209.9,220.9,215.0,11.0,132.1,82.9
fast,u_bank4,3685,201.3,212.3,206.3,11.0,123.2,83.1
fast,u_bank5,3685,207.6,218.6,212.6,11.0,129.5,83.1
fast,u_bank6,3685,212.3,223.3,217.3,11.0,134.1,83.2
fast,u_bank7,3685,210.3,221.2,215.3,11.0,131.8,83.5
fast,top,13469,199.6,225.5,209.5,25.9,,
fast,all,42949,199.6,225.5,211.2,25.9,,
