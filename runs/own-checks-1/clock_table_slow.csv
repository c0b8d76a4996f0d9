corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps
slow,u_bank0,3685,335.9,355.3,342.1,19.4,201.3,140.8
slow,u_bank1,3685,349.4,368.8,355.6,19.4,214.8,140.8
slow,u_bank2,3685,334.5,353.9,340.7,19.4,199.2,141.5
slow,u_bank3,3685,345.5,364.9,351.7,19.4,211.9,139.8
slow,u_bank4,3685,334.9,354.3,341.1,19.4,200.3,140.8
slow,u_bank5,3685,344.5,363.9,350.7,19.4,209.8,140.9
slow,u_bank6,3685,354.5,373.9,360.7,19.4,219.8,140.9
slow,u_bank7,3685,343.0,362.4,349.3,19.4,209.4,139.9
slow,top,13469,333.1,367.9,345.6,34.8,,
slow,all,42949,333.1,373.9,347.9,40.8,,
