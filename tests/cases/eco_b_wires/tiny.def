VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
COMPONENTS 4 ;
    - clkbuf BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - inv INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 1350 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 756 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 6384 1944 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M2 ( 96 1350 ) ( 1188 * ) VIA23
      NEW M3 ( 1188 1350 ) ( * 1188 ) ;
    - clk_leaf ( clkbuf Y ) ( launch CLK ) ( capture CLK )
      + ROUTED M2 ( 1404 1188 ) ( 1728 * ) VIA23
      NEW M3 ( 1728 1188 ) ( * 756 ) VIA23
      NEW M3 ( 1728 1188 ) ( * 1836 ) VIA23
      NEW M2 ( 1728 756 ) ( 2268 * )
      NEW M2 ( 1728 1836 ) ( 2268 * ) ;
    - in ( PIN in ) ( launch D )
      + ROUTED M2 ( 96 756 ) ( 2484 * ) ;
    - q_launch ( launch QN ) ( inv A )
      + ROUTED M2 ( 3348 648 ) ( 4428 * ) ;
    - d_capture ( inv Y ) ( capture D ) + ROUTED M3 ( 4536 648 ) ( * 1836 ) VIA23
      NEW M2 ( 4536 1836 ) ( 2484 * ) ;
    - out ( capture QN ) ( PIN out )
      + ROUTED M2 ( 3348 1944 ) ( 6384 * ) ;
END NETS
END DESIGN
