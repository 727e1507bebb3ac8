VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 34560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_q0.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 2160 2160 ) FS ;
    - u_pool.u_ram.u_macro fakeregfile_128x64 + FIXED ( 40000 1104 ) N ;
    - u_ing0.valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 30000 12 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -20 -40 ) ( 20 40 ) + PLACED ( 20000 34520 ) N ;
    - req0_ready + NET req0_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 10000 34520 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_ing0.valid_reg CLK ) ;
    - req0_valid ( PIN req0_valid ) ( u_ing0.valid_reg D ) ;
    - req0_ready ( PIN req0_ready ) ( u_ing0.valid_reg QN ) ;
END NETS
END DESIGN
