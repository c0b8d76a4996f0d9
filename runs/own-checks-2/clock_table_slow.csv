corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps
slow,u_bank0,3703,375.5,391.0,383.1,15.5,239.1,144.0
slow,u_bank1,3703,378.9,394.4,386.4,15.5,244.9,141.5
slow,u_bank2,3703,389.0,404.5,396.5,15.5,253.8,142.7
slow,u_bank3,3703,388.6,404.1,396.1,15.5,253.7,142.4
slow,u_bank4,3703,374.8,390.3,382.4,15.5,238.5,143.9
slow,u_bank5,3703,394.0,409.5,401.5,15.5,258.9,142.6
slow,u_bank6,3703,383.1,398.7,390.7,15.5,248.1,142.6
slow,u_bank7,3703,390.8,406.3,398.4,15.5,256.4,142.0
slow,top,15727,377.6,414.7,389.7,37.1,,
slow,all,45351,374.8,414.7,391.1,39.9,,
