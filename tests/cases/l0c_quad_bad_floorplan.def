# l0c_quad with a rotated page SRAM, S1 mirrored, a TDC pin on the north edge, drain_ east of the centre and no scan chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l0c_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 762240 1315440 ) ;
ROW ROW_0 CoreSite 480 0 N DO 1584 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - board0_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 37800 ) FS ;
    - board1_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 464940 ) FS ;
    - board2_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 604800 ) E ;
    - board3_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 1031940 ) N ;
    - capture_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 200340 ) N ;
    - input_0 sg13g2_dfrbpq_1 + PLACED ( 210240 200340 ) N ;
END COMPONENTS
PINS 5 ;
    - tdc_data[0] + NET tdc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1920 360 ) N ;
    - tdc_data[1] + NET tdc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 3840 1315080 ) N ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 500160 1315080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120000 1315080 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 121920 1315080 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - tdc_data[0] ( PIN tdc_data[0] ) ( input_0 D ) ;
    - tdc_data[1] ( PIN tdc_data[1] ) ;
END NETS
END DESIGN
