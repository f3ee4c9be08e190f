VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtx_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 57730 N DO 1777 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 fakeram_256x64 + FIXED ( 3000 3000 ) S ;
    - u_bank1 fakeram_256x64 + FIXED ( 80280 3000 ) FN ;
    - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 79000 20000 ) N ;
    - u_scan0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 200 ) + PLACED ( 20000 59800 ) S ;
    - fb_valid + NET fb_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 200 24 ) + PLACED ( 0 50000 ) E ;
    - pq_req_valid + NET pq_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 200 24 ) + PLACED ( 0 30000 ) E ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( 0 -40 ) ( 200 40 ) + PLACED ( 0 10000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 200 24 ) + PLACED ( 0 20000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 200 24 ) + PLACED ( 0 21000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 30000 ) ( 98000 30000 ) ;
END SPECIALNETS
NETS 6 ;
    - desc_valid ( PIN desc_valid ) ( u_buffer0 A ) ;
    - fb_valid ( PIN fb_valid ) ( u_buffer1 A ) ;
    - pq_req_valid ( PIN pq_req_valid ) ( u_buffer0 Y ) ;
    - tx_valid ( PIN tx_valid ) ( u_buffer1 Y ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
