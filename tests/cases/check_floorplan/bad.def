VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 112000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 100000 N DO 3200 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2333 STEP 48 LAYER M4 ;
COMPONENTS 10 ;
    - u_macro_0 fakeregfile_128x64 + FIXED ( 10000 77280 ) N ;
    - u_macro_1 fakeregfile_128x64 + FIXED ( 18360 77280 ) FN ;
    - u_macro_2 fakeregfile_128x64 + FIXED ( 40000 77280 ) N ;
    - u_macro_3 fakeregfile_128x64 + FIXED ( 48360 77280 ) N ;
    - u_macro_4 fakeregfile_128x64 + FIXED ( 70000 77280 ) N ;
    - u_macro_5 fakeregfile_128x64 + FIXED ( 78360 77280 ) FN ;
    - u_macro_6 fakeregfile_128x64 + FIXED ( 100000 77280 ) N ;
    - u_macro_7 fakeregfile_128x64 + FIXED ( 108360 77280 ) FN ;
    - u_core_reset_sync.first_stage_n SDFHx1_ASAP7_75t_R + PLACED ( 170000 100000 ) N ;
    - u_regs.mu_w SDFHx1_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - ffe_valid + NET ffe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + FIXED ( 179960 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -40 ) ( 20 40 )
        + FIXED ( 20000 40 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 170000 111960 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 155000 87000 ) ( 180000 112000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 100000 ) ( 178920 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.first_stage_n SI ) + USE SIGNAL ;
    - net1 ( u_regs.mu_w QN ) + USE SIGNAL
      + ROUTED M8 ( 20000 2000 ) ( 30000 2000 ) ;
END NETS
END DESIGN
