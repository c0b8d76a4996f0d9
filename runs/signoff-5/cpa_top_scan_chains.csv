level,chain,flops,lockup_latches,inversions,inverted,block_chains
cpa_top,0,5636,3,5636,no,u_bank0/0 u_bank0/1
cpa_top,1,5636,3,5640,no,u_bank1/0 u_bank1/1
cpa_top,2,5636,3,5640,no,u_bank2/0 u_bank2/1
cpa_top,3,5636,3,5642,no,u_bank3/0 u_bank3/1
cpa_top,4,5636,3,5640,no,u_bank4/0 u_bank4/1
cpa_top,5,5636,3,5636,no,u_bank5/0 u_bank5/1
cpa_top,6,5636,3,5638,no,u_bank6/0 u_bank6/1
cpa_top,7,5637,3,5637,yes,u_bank7/0 u_bank7/1
