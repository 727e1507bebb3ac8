VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_run_long ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 4 ;
    - u_pool.u_ram0.u_macro fakeregfile_128x64 + FIXED ( 10000 2000 ) FN ;
    - u_pool.u_ram4.u_macro fakeregfile_128x64 + FIXED ( 23500 2000 ) N ;
    - u_pool.u_ram1.u_macro fakeregfile_128x64 + FIXED ( 33900 2000 ) FN ;
    - u_pool.u_ram5.u_macro fakeregfile_128x64 + FIXED ( 44300 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - long_in + NET long_run + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 5000 59960 ) N ;
    - short_in + NET short_run + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 14000 59960 ) N ;
    - branch_in + NET branch_runs + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 30000 59960 ) N ;
    - climb_in + NET gap_climb + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 32880 59960 ) N ;
END PINS
NETS 4 ;
    - long_run ( PIN long_in )
      + ROUTED M5 ( 5000 59960 ) ( * 20000 )
      NEW M6 ( 5000 20000 ) ( 58000 * ) ;
    - short_run ( PIN short_in )
      + ROUTED M5 ( 14000 59960 ) ( * 15000 ) ;
    - branch_runs ( PIN branch_in )
      + ROUTED M5 ( 30000 59960 ) ( * 40000 )
      NEW M6 ( 14000 40000 ) ( 48000 * )
      NEW M5 ( 14000 40000 ) ( * 15000 )
      NEW M5 ( 48000 40000 ) ( * 15000 ) ;
    - gap_climb ( PIN climb_in )
      + ROUTED M5 ( 32880 59960 ) ( * 4000 ) ;
END NETS
END DESIGN
