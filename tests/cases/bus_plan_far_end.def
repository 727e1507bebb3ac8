VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_plan_far_end ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 3 ;
    - u_ing0.port_hdr\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4968 30240 ) N ;
    - u_rep0 BUFx4_ASAP7_75t_L + PLACED ( 159970 30240 ) N ;
    - u_q0.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 175004 23016 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
    - req0_hdr[0] + NET req0_hdr[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 39988 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_ing0.port_hdr\[0\]$_DFF_P_ CLK ) ( u_q0.u_ram0.u_macro wclk ) ( u_q0.u_ram0.u_macro rclk ) ;
    - req0_hdr[0] ( PIN req0_hdr[0] ) ( u_ing0.port_hdr\[0\]$_DFF_P_ D ) ;
    - hdr_0 ( u_ing0.port_hdr\[0\]$_DFF_P_ QN ) ( u_rep0 A )
      + ROUTED M2 ( 5400 30375 ) ( 5500 * )
      NEW M3 ( 5500 30375 ) ( * 30600 )
      NEW M6 ( 5500 30600 ) ( 160100 * )
      NEW M3 ( 160100 30600 ) ( * 30375 ) ;
    - wdata_0 ( u_rep0 Y ) ( u_q0.u_ram0.u_macro wdata_in[0] )
      + ROUTED M3 ( 160400 30375 ) ( * 30600 )
      NEW M6 ( 160400 30600 ) ( 172700 * )
      NEW M4 ( 172700 30600 ) ( 175016 * ) ;
END NETS
END DESIGN
