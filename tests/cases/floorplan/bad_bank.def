VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpa_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 15120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 8100 N DO 333 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_state.u_regfile fakeregfile_32x46 + FIXED ( 2160 1080 ) FS ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 8100 ) N ;
- buffer BUFx2_ASAP7_75t_L + PLACED ( 12960 8100 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 1020 0 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 10020 15120 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 14052 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 0 ) ( 12 84 ) + FIXED ( 15012 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M5 ( -60 0 ) ( 60 15120 ) + FIXED ( 5000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED M7 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 15120 )
  + USE POWER ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( plain_flop CLK ) ;
- req_valid ( PIN req_valid ) ( plain_flop D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( buffer A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( buffer Y ) ;
END NETS
END DESIGN
