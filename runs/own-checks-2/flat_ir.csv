net,region,worst_mv,worst_pct,instance,x,y
VDD,overall,6.92,0.988,u_bank4/u_pipeline.u_state.u_macro,25.072,34.656
VDD,u_bank0,5.23,0.747,u_bank0/u_pipeline.u_state.u_macro,25.072,220.224
VDD,u_bank4,6.92,0.988,u_bank4/u_pipeline.u_state.u_macro,25.072,34.656
VDD,band,3.59,0.513,input224,362.637,80.730
VDD,macro_banks,4.20,0.600,u_bank3,321.624,221.400
VSS,overall,11.63,1.662,u_bank4/u_pipeline.u_state.u_macro,25.072,35.424
VSS,u_bank0,11.54,1.649,u_bank0/u_pipeline.u_state.u_macro,25.072,219.456
VSS,u_bank4,11.63,1.662,u_bank4/u_pipeline.u_state.u_macro,25.072,35.424
VSS,band,2.79,0.398,clkbuf_leaf_18_clknet_column_0,12.366,97.740
VSS,macro_banks,3.83,0.547,u_bank7,321.624,33.480
