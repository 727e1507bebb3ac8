VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_plan_repeater ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
COMPONENTS 2 ;
    - u_ing0.port_hdr\[0\]$_DFF_P_ DFFHQNx3_ASAP7_75t_L + PLACED ( 4968 30240 ) N ;
    - u_q0.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 170004 2016 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
    - req0_hdr[0] + NET req0_hdr[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 39988 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_ing0.port_hdr\[0\]$_DFF_P_ CLK ) ( u_q0.u_ram0.u_macro wclk ) ( u_q0.u_ram0.u_macro rclk ) ;
    - req0_hdr[0] ( PIN req0_hdr[0] ) ( u_ing0.port_hdr\[0\]$_DFF_P_ D ) ;
    - hdr_0 ( u_ing0.port_hdr\[0\]$_DFF_P_ QN ) ( u_q0.u_ram0.u_macro wdata_in[0] )
      + ROUTED M2 ( 5400 30375 ) ( 5500 * )
      NEW M3 ( 5500 30375 ) ( * 30600 )
      NEW M6 ( 5500 30600 ) ( 167700 * )
      NEW M7 ( 167700 30600 ) ( * 9420 )
      NEW M4 ( 167700 9420 ) ( 170016 * ) ;
END NETS
END DESIGN
