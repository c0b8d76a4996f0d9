corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps
slow,u_bank0,3676,324.3,335.6,329.3,11.3,196.4,132.9
slow,u_bank1,3676,324.6,335.9,329.6,11.3,196.6,133.0
slow,u_bank2,3676,329.9,341.2,334.9,11.3,201.8,133.1
slow,u_bank3,3676,320.7,332.0,325.7,11.3,191.3,134.4
slow,u_bank4,3676,324.2,335.5,329.1,11.3,196.2,132.9
slow,u_bank5,3676,325.4,336.7,330.4,11.3,197.4,133.0
slow,u_bank6,3676,330.2,341.5,335.2,11.3,202.1,133.1
slow,u_bank7,3676,322.3,333.7,327.3,11.3,193.2,134.1
slow,top,15722,320.3,350.4,332.2,30.1,,
slow,all,45130,320.3,350.4,330.9,30.1,,
fast,u_bank0,3676,198.3,207.7,203.0,9.4,121.3,81.7
fast,u_bank1,3676,198.2,207.6,202.9,9.4,121.2,81.7
fast,u_bank2,3676,200.5,209.9,205.2,9.4,123.5,81.7
fast,u_bank3,3676,198.1,207.5,202.7,9.4,119.6,83.1
fast,u_bank4,3676,198.2,207.6,202.8,9.4,121.2,81.6
fast,u_bank5,3676,199.0,208.4,203.6,9.4,121.9,81.7
fast,u_bank6,3676,200.8,210.2,205.5,9.4,123.7,81.8
fast,u_bank7,3676,199.5,208.9,204.1,9.4,121.0,83.1
fast,top,15722,191.8,209.6,201.3,17.8,,
fast,all,45130,191.8,210.2,202.9,18.4,,
