VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpa_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- delay_cell HB1xp67_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- fast_inverter INVx2_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
- fast_nand NAND2x2_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
