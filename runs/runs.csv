run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,util_pct,commit,note
bank-place-1,2026-12-20,cpa_bank,global_place,0.131,0.000,,0.0995,,2157,11280,53.5,uncommitted,first placement of the real RTL; outline 83.376 x 66.96 um from the first synthesis
bank-place-1,2026-12-20,cpa_bank,detail_place,0.128,0.000,,,,2160,11321,53.5,uncommitted,utilization at the floorplan; 63.3% of the free area after scan swap and repair
top-place-1,2026-12-20,cpa_top,global_place,0.019,0.000,,0.0998,,,61826,16.6,uncommitted,first top placement on the placed bank's abstract; die 363.312 x 237.6 um
top-place-1,2026-12-20,cpa_top,detail_place,0.064,0.000,,,,10724,60108,16.6,uncommitted,25000 repeaters on the band crossings; horizontal routing estimate 1.10 of target in the worst 5%
