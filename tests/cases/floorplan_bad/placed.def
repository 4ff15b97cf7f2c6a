VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN correlator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190296 146880 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3484 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 3484 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank0 fakeram_256x64 + FIXED ( 1080 104064 ) FN ;
    - bank1 fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
    - bank2 fakeram_256x64 + FIXED ( 57800 104064 ) N ;
    - bank3 fakeram_256x64 + FIXED ( 57800 62064 ) E ;
    - replica fakeram7_256x32 + FIXED ( 57800 20064 ) N ;
    - turn0 fakeregfile_64x64 + FIXED ( 74520 104064 ) N ;
    - turn1 fakeregfile_64x64 + FIXED ( 74520 76032 ) FN ;
    - bins0 fakeregfile_128x64 + FIXED ( 136836 104064 ) N ;
    - bins1 fakeregfile_128x64 + FIXED ( 136836 70464 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 18000 44000 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 40000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 45000 40 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 190256 70000 ) N ;
    - ring_in_strobe + NET ring_in_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 120000 146840 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 20000 40 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 21000 40 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0 ( flop0 QN ) ( flop1 D ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( flop0 D ) + USE SIGNAL
      + ROUTED M8 ( 100000 70000 ) ( 190256 70000 ) ;
END NETS
END DESIGN
