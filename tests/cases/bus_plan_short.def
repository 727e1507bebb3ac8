VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_plan_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 40000 ) ;
COMPONENTS 3 ;
    - u_ing0.port_hdr\[0\]$_DFF_P_ DFFHQNx3_ASAP7_75t_L + PLACED ( 4968 30240 ) N ;
    - u_rep0 BUFx4_ASAP7_75t_L + PLACED ( 199990 30240 ) N ;
    - u_q0.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 370004 2016 ) N ;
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
    - hdr_0 ( u_ing0.port_hdr\[0\]$_DFF_P_ QN ) ( u_rep0 A ) ;
    - wdata_0 ( u_rep0 Y ) ( u_q0.u_ram0.u_macro wdata_in[0] ) ;
END NETS
END DESIGN
