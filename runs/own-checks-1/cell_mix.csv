level,stage,cells,cell_area_um2,hold_cells,hold_area_um2,hold_pct,slvt_cells,slvt_pct,free_area_um2,util_pct,result
cpa_bank,floorplan,10901,1840.0,0,0.0,0.00,804,7.4,3414.5,53.9,pass
cpa_bank,final,13523,2372.3,1325,96.5,4.07,53,0.4,3414.5,69.5,pass
cpa_top,floorplan,38018,6629.2,0,0.0,0.00,1131,3.0,43161.5,15.4,pass
cpa_top,final,54188,9169.5,3019,208.3,2.27,1116,2.1,43161.5,21.2,pass
