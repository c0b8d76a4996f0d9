run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,util_pct,commit,note
bank-place-1,2026-12-20,cpa_bank,global_place,0.131,0.000,,0.0995,,2157,11280,53.5,uncommitted,first placement of the real RTL; outline 83.376 x 66.96 um from the first synthesis
bank-place-1,2026-12-20,cpa_bank,detail_place,0.128,0.000,,,,2160,11321,53.5,uncommitted,utilization at the floorplan; 63.3% of the free area after scan swap and repair
top-place-1,2026-12-20,cpa_top,global_place,0.019,0.000,,0.0998,,,61826,16.6,uncommitted,first top placement on the placed bank's abstract; die 363.312 x 237.6 um
top-place-1,2026-12-20,cpa_top,detail_place,0.064,0.000,,,,10724,60108,16.6,uncommitted,25000 repeaters on the band crossings; horizontal routing estimate 1.10 of target in the worst 5%
bank-route-1,2026-12-20,cpa_bank,final,0.0499,0.000,0.0070,9,0,2373,13535,53.9,uncommitted,first routed bank; SRAM clock pins on own leaf buffers; delay cells for hold; chains restitched by leaf; hold buffers 4.4% of cell area
top-place-2,2026-12-20,cpa_top,detail_place,0.0662,0.000,,,,8079,45652,14.2,uncommitted,crossbar slices kept as modules; router crosstalk repair off; port buffers; 11666 cells added to synthesis against 26743
top-clock-1,2026-12-20,cpa_top,clock_tree,0.0136,0.000,0.0080,,,8469,47997,14.2,uncommitted,H-tree to four column taps; column trees from the taps; delay buffers balance columns; chains restitched by leaf; bank budget set again to 137.0/83.5 ps
top-route-1,2026-12-20,cpa_top,final,0.0412,0.000,0.0068,352,0,8715,49781,14.2,uncommitted,band 120.96 um (DR-11); W/E pins on M4; channel pins clear of M7 straps; flat func setup +48.5/+184.1 ps hold +15.6/+3.2 ps SS/FF; skew 41.4 ps; insertion 358.7 ps
bank-route-2,2026-12-20,cpa_bank,final,0.0661,0.000,0.0064,9,0,2375,13556,53.9,uncommitted,ports buffered after stitching; sign-off placement macros grid routing drc lvs timing electrical pass (figures from sign-off)
top-route-2,2026-12-20,cpa_top,final,0.0418,0.000,0.0105,87,0,9246,54156,15.4,uncommitted,banks aligned with their column's flops; top hold margin 15 ps; H-tree nets renamed; sign-off layout decks timing pass (figures from sign-off); flat func setup +45.5/+182.8 hold +24.0/+8.9 ps SS/FF; skew 35.6 ps; insertion 366.4 ps
bank-pdn-1,2026-12-20,cpa_bank,final,0.0645,0.000,0.0072,14,0,2372,13523,53.9,uncommitted,state SRAM macro grid (0.312 um M5 straps at 0.864 um) and core M5 straps at 2.7 um; static drop VDD 0.34% VSS 0.25% from 2.04% and 2.49%; sign-off grid routing drc lvs slack ir pass (figures from sign-off)
bank-route-3,2026-12-20,cpa_bank,final,0.0674,0.000,0.0061,,0,2373,13525,53.9,953d85d,state SRAM straps 0.12 um every 0.432 um so that the via pads pass M4.W.3; drop VDD 0.34% VSS 0.31%; SIGNOFF PASS (figures from sign-off)
top-pdn-1,2026-12-20,cpa_top,final,0.0502,0.000,0.0057,,0,9300,54709,15.4,73374a7,bump feed points on M9; M8 and M9 straps 2 um every 6.25 um; top drop 1.28% VDD 1.32% VSS from 2.85% and 3.35%; flat drop 0.99% and 1.67%; sign-off open on the line-rate goals only (figures from sign-off)
bank-route-4,2026-12-20,cpa_bank,final,0.0779,0.000,0.0058,19,0,2374,13431,54.4,731f73a,read share of the link HOM places; 3698 flops; SIGNOFF PASS (figures from sign-off)
bank-route-5,2026-12-21,cpa_bank,final,0.0443,0.000,0.0079,9,0,2371,13472,54.4,3460a0f,inputs buffered before timing-driven placement; scan inputs buffered after stitching; SIGNOFF PASS (figures from sign-off)
top-route-5,2026-12-21,cpa_top,final,0.0363,0.000,0.0116,1253,0,11644,77207,17.9,3460a0f,hold margin 25 ps for flat hold at FF (+10.3 ps); 17337 hold cells (9.3% of cell area); every input on its own buffer; global-route overflow cleared by the detailed router (figures from sign-off)
hold-1,2026-12-21,cpa_top,final,-0.0005,-0.0010,0.0067,150,0,11042,,17.9,uncommitted,first try: hold margin 10 ps with the input shift in every repair and target density 0.30; 5751 hold cells; mesh inputs padded to about 60 ps of hold at FF; sign-off setup misses on mesh_in_dat_tag[4] (figures from sign-off)
hold-1,2026-12-21,cpa_top,global_route,0.0086,0.000,0.0047,118,,,66136,,0b64323,hold margin 10 ps; input shift of 10 ps in the ECO only; target density 0.30; no gcell edge short of tracks against 1 at 3460a0f
hold-1,2026-12-21,cpa_top,final,0.0195,0.000,0.0116,118,0,11078,66875,17.9,0b64323,6242 hold cells (3.82% of cell area) against 17337 (9.30%); flat setup +12.4/+150.9 hold +28.4/+10.3 ps SS/FF; skew 40.0 ps; insertion 418.9 ps; timing sign-off passes (figures from sign-off)
top-place-3,2026-12-21,cpa_top,global_route,-0.0052,-0.0052,0.0127,1253,,11641,77170,17.9,906d5a0,unguided placement rebuilt with 4 threads for comparison; same figures as the 8-thread build; global-route wire 1794070 um
top-place-3,2026-12-21,cpa_top,global_route,0.0323,0.000,0.0206,2256,,11305,73365,17.9,d8c9018,units fenced onto their data flow for the first global placement only; global-route wire 1604626 um; 2485 nets across the centre line (from 3759)
top-place-3,2026-12-21,cpa_top,final,0.0410,0.000,0.0202,2256,0,11305,73365,17.9,d8c9018,guided placement routed to final; flow's own reports func SS setup +41.0 hold +49.0 ps and FF setup +206.2 hold +20.2 ps; sign-off not run
ir-2,2026-12-21,cpa_bank,final,0.0443,0.000,0.0079,9,0,2371,13472,54.4,ca4d2cb,layout of 3460a0f unchanged; IR fed at the top's 117 VDD and 120 VSS vias; drop VDD 0.37% VSS 0.35% (0.46% and 1.25% at the earlier grid's points); drc pass (IR figures from sign-off)
ir-2,2026-12-21,cpa_top,final,0.0145,0.000,0.0140,1166,0,11679,77749,17.9,ca4d2cb,M7 straps over each bank from its origin and six over its state SRAM; top drop VDD 1.06% VSS 1.25%; flat 0.67% and 0.84% with each bank at most 0.38% below its pins; 18064 hold cells (9.75% of cell area); first global route 11463 (see record); timing from the flow's final report
release-1.0,2026-12-21,cpa_bank,final,0.0293,0.000,0.0082,17,0,2428,14125,55.0,e777763,clean checkout built by make signoff; whole sign-off with --record: SIGNOFF PASS; hold cells 5.11%; IR 0.37/0.35% fed at the top's vias (figures from sign-off and own checks)
release-1.0,2026-12-21,cpa_top,final,0.0614,0.000,0.0083,90,0,10644,60636,18.0,e777763,clean checkout built by make signoff; whole sign-off with --record: SIGNOFF OPEN on three line-rate goals (313/313/300/325); hold cells 2.27%; flat setup +48.5 hold +8.6 ps; IR 1.06/1.26% (figures from sign-off and own checks)
release-1.0,2026-12-21,cpa_top,final,0.0614,0.000,0.0083,90,0,10644,60636,18.0,e777763,signoff run --release on the release build with the record in place: SIGNOFF FAIL on the three open line-rate goals alone; record 21 of 21 within 2%; 83 min 37 s
route-overflow-1,2026-12-21,cpa_top,global_route,,,,90,,,,,e777763,global route run again on the release build's saved route: 90 tracks with a quarter of each layer kept; 85 with a fifth kept on M4 and above; 90 with up to 100 repair rounds
route-overflow-1,2026-12-21,cpa_bank,global_route,,,,16,,,,,e777763,same runs in the bank: 16; 12; 16 (the flow's own route gave 17)
route-overflow-1,2026-12-21,cpa_bank,global_route,0.0201,0.000,0.0081,4,,,14057,,811506b,floorplan to global route with the SRAMs' pin-edge soft blockage carried on 5.4 um below each SRAM; 4 tracks on 3 edges at the line SRAM's lower west corner; not adopted
route-overflow-1,2026-12-21,cpa_bank,global_route,0.0320,0.000,0.0077,12,,,13794,,811506b,same with 10.8 um; 12 tracks on 10 edges over the bank's middle; not adopted
route-overflow-2,2026-12-21,cpa_top,global_route,0.0479,0.000,0.0107,90,,,60636,,8417d43,release floorplan with placement seeds 1 2 3: 90 102 1810 tracks over the reserve; 3082 nets across the band at x = 210 um against about 3060 tracks
route-overflow-2,2026-12-21,cpa_top,global_route,0.0314,0.000,0.0121,120,,,62194,,8417d43,mesh units guided into x = 0 to 75 um and slice 0 into 78 to 128 um; seeds 1 2 3: 120 118 124; not adopted
route-overflow-2,2026-12-21,cpa_bank,global_route,0.0188,0.000,0.0084,17,,,14125,,8417d43,release floorplan with placement seeds 1 2 3 4: 17 21 18 9 tracks over the reserve
route-overflow-2,2026-12-21,cpa_bank,global_route,0.0645,0.000,0.0072,6,,,13940,,8417d43,pin-edge blockage carried 5.4 um below the SRAMs and a 50% density cap on the line SRAM's lower west corner in global placement; seeds 1 2 3 4: 6 11 5 6; not adopted
route-overflow-2,2026-12-21,cpa_bank,final,0.0553,0.000,0.0091,1,0,,,,84e0e98,SRAM clocks 25 ps ahead of the flops and the data-pin cells fenced west of the pin strip through both placements; seeds 1 2 3 4: 1 1 1 1 at global route; bank skew 40 to 52 ps; seed 1 routed clean (ECO figures); not adopted
route-overflow-2,2026-12-21,cpa_top,final,0.0445,0.000,0.0007,32,0,,,,84e0e98,outbound and inbound pins interleaved on both edges and band M6 straps at twice the pitch; seeds 1 2 3: 108 50 32; seed 3 routed clean (ECO figures); not adopted
throughput-7,2026-12-21,cpa_bank,global_route,0.0613,0.000,0.0087,43,,3103,17074,71.9,a5a0ac7,prototype P2 (runs/throughput-6/prototype-p2.patch): 14218 cells at synthesis against 11344; utilization at the floorplan against the plan's 54%; not adopted
throughput-7,2026-12-21,cpa_top,synthesis,,,,,,,51118,,a5a0ac7,prototype P2 synthesized against its bank's global-route view: 51118 cells against 45255 and the size check's 48000; not adopted
route-overflow-3,2026-12-21,cpa_bank,global_route,0.0276,0.000,0.0085,1,,,,,a5a0ac7,B5 read from the final congestion tables; seeds 1 2 3 4: 1 0 0 1; the earlier record's 1 1 1 1 read the router's last iteration line; not adopted
route-overflow-3,2026-12-21,cpa_bank,global_route,0.0048,0.000,0.0079,1,,,,,a5a0ac7,K3: early line-SRAM clock through an isolation buffer off the trunk; seeds 1 2 3 4: 1 1 0 0; skew 25 to 42 ps against B5's 40 to 52; not adopted
throughput-9,2026-12-21,cpa_bank,synthesis,,,,,,1984,11838,,b3aaff8,V21: V17 with the rule fixes a watch for parked reads and a sliced output select; all six workload goals on seeds 1 to 8; 72 um2 over the floorplan check; not adopted
throughput-9,2026-12-22,cpa_bank,synthesis,,,,,,1888,11201,55.3,b3aaff8,V22: V21 with an output register and seven area changes that keep every port's behaviour; figures unchanged
throughput-9,2026-12-22,cpa_top,synthesis,,,,,,,47094,,3a3fe0f,adopted line-rate design with the review's offer fix (R5-1 R5-2); 47094 cells against the size check's 48000
signoff-4,2026-12-22,cpa_bank,global_route,0.0419,0.000,0.0073,20,,,13851,,3a3fe0f,make gds at eight threads (four gave the same); before the offer fix 29 tracks
signoff-4,2026-12-22,cpa_bank,final,0.0483,0.000,0.0052,20,0,2432,13851,55.4,ddadcfa,whole sign-off with --record: SIGNOFF PASS (third run; the first two failed on the bench reaching inside the design and on mutants 25 of 30); hold cells 4.36%; IR 0.37/0.35%
signoff-4,2026-12-22,cpa_top,final,0.0344,0.000,0.0090,142,0,10750,62700,18.3,ddadcfa,whole sign-off with --record: SIGNOFF PASS with the four line-rate goals (300 300 265 300); flat setup +28.7 hold +24.7/+6.6 ps; IR 1.12/1.33%; flat IR 0.68/0.87%; hold cells 1.75%
signoff-5,2026-12-22,cpa_top,final,0.0563,0.000,0.0112,136,0,10652,60661,18.1,06f796a,first build of the reset and scan enable mends (flow report); whole sign-off failed design (14 bench runs against 12) and electrical (rst_n met a gate without a port buffer); the bank gave SIGNOFF PASS on the layout of signoff-4
signoff-5,2026-12-22,cpa_bank,global_route,0.0510,0.000,0.0055,13,,,13774,,0a5b8df,input port nets held to their buffers from the first placement on
signoff-5,2026-12-22,cpa_bank,final,0.0586,0.000,0.0031,13,0,2429,13774,55.4,0a5b8df,whole sign-off with --record: SIGNOFF PASS; hold cells 4.30%; IR 0.37/0.35%; mutants 28 of 30 and 19 of 20
signoff-5,2026-12-22,cpa_top,global_route,0.0353,0.000,0.0108,367,,,61568,,0a5b8df,input port nets held to their buffers; 142 tracks over the reserve in signoff-4
signoff-5,2026-12-22,cpa_top,final,0.0538,0.000,0.0120,367,0,10789,62986,18.1,0a5b8df,whole sign-off with --record: SIGNOFF PASS with the four line-rate goals (300 300 265 300); flat setup +37.2 hold +25.3/+6.2 ps; IR 1.12/1.33%; flat IR 0.68/0.87%; hold cells 2.48%; mutants 28 of 30 and 15 of 20
