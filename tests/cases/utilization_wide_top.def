VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l0c_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3300000 1800000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 6875 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 1796220 FS DO 6875 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_quad0 l0c_quad + FIXED ( 10000 40320 ) N ;
    - u_quad1 l0c_quad + FIXED ( 782320 40320 ) N ;
    - u_quad2 l0c_quad + FIXED ( 1554640 40320 ) N ;
    - u_quad3 l0c_quad + FIXED ( 2326960 40320 ) N ;
    - sram0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 600000 1450000 ) FS ;
    - sram1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1400000 1450000 ) FS ;
    - cell0 sg13g2_buf_1 + PLACED ( 480 3780 ) FS ;
END COMPONENTS
END DESIGN
