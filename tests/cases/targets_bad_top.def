VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l0c_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3300000 2200000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 6875 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 6875 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_quad0 l0c_quad + FIXED ( 10000 40320 ) N ;
    - u_quad1 l0c_quad + FIXED ( 812240 40320 ) N ;
    - u_quad2 l0c_quad + FIXED ( 1584480 40320 ) N ;
    - u_quad3 l0c_quad + FIXED ( 2356720 40320 ) N ;
    - u_stray sg13g2_buf_1 + PLACED ( 2800320 1700160 ) N ;
END COMPONENTS
PINS 5 ;
    - tdc_data[0] + NET tdc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + FIXED ( 400320 0 ) N ;
    - tdc_data[32] + NET tdc_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + FIXED ( 200160 0 ) N ;
    - link_valid + NET link_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + FIXED ( 1000320 0 ) N ;
    - axil_awready + NET axil_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 0 )
        + FIXED ( 300480 2200000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 1000020 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 2600000 1900000 ) ( 3300000 1900000 ) ;
END SPECIALNETS
NETS 1 ;
    - stray_out ( u_stray X ) + USE SIGNAL
      + ROUTED Metal3 ( 2700000 1800120 ) ( 2900160 * )
      NEW Metal2 ( 2850240 1800120 ) Via2_YX ;
END NETS
END DESIGN
