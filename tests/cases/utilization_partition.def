VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l0c_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 762240 1315440 ) ;
ROW ROW_0 CoreSite 480 0 N DO 1586 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 480 3780 FS DO 1586 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - sram0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 37800 ) FS ;
    - sram1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 400000 ) N ;
    - sram2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 540000 ) FS ;
    - sram3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 29760 900000 ) N ;
    - cell0 sg13g2_dfrbp_1 + PLACED ( 480 0 ) N ;
    - cell1 sg13g2_nand2_1 + PLACED ( 20160 0 ) N ;
    - fill0 sg13g2_fill_2 + PLACED ( 30240 0 ) N ;
END COMPONENTS
END DESIGN
