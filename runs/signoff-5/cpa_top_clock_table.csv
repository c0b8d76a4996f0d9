corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps
slow,u_bank0,3676,327.5,338.6,332.1,11.2,198.7,133.4
slow,u_bank1,3676,331.5,342.7,336.1,11.2,204.6,131.5
slow,u_bank2,3676,335.9,347.1,340.5,11.2,207.7,132.8
slow,u_bank3,3676,348.8,360.0,353.5,11.2,219.7,133.8
slow,u_bank4,3676,326.8,338.0,331.4,11.2,197.9,133.5
slow,u_bank5,3676,330.8,342.0,335.4,11.2,203.9,131.5
slow,u_bank6,3676,335.8,347.0,340.5,11.2,208.9,131.6
slow,u_bank7,3676,347.5,358.7,352.2,11.2,218.3,133.9
slow,top,15729,331.5,357.9,342.3,26.4,,
slow,all,45137,326.8,360.0,340.9,33.2,,
fast,u_bank0,3676,201.6,210.3,206.0,8.7,123.6,82.4
fast,u_bank1,3676,203.6,212.3,208.0,8.7,126.9,81.1
fast,u_bank2,3676,203.1,211.8,207.5,8.7,126.1,81.4
fast,u_bank3,3676,212.4,221.1,216.8,8.7,135.0,81.8
fast,u_bank4,3676,201.2,209.9,205.6,8.7,123.1,82.5
fast,u_bank5,3676,202.9,211.6,207.3,8.7,126.2,81.1
fast,u_bank6,3676,206.1,214.8,210.5,8.7,129.4,81.1
fast,u_bank7,3676,211.0,219.7,215.4,8.7,133.6,81.8
fast,top,15729,196.2,219.2,207.9,23.0,,
fast,all,45137,196.2,221.1,209.0,24.9,,
