level,chain,flops,lockup_latches,inversions,inverted,block_chains
cpa_bank,0,1835,1,1835,yes,
cpa_bank,1,1836,1,1836,no,
