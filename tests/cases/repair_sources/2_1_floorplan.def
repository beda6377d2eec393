VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN repair_sources_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 480 3780 N DO 95 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - _100_ sg13g2_nand2_1 ;
    - u_check.state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 ;
    - u_check.u_gate.u_cell sg13g2_slgcp_1 ;
    - u_check.state\[0\]$_DFF_PN0__1 sg13g2_tiehi ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - tdc_valid[0] + NET tdc_valid[0] + DIRECTION INPUT + USE SIGNAL ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_check.u_gate.u_cell CLK ) ;
    - clk_leaf ( u_check.u_gate.u_cell GCLK ) ( u_check.state\[0\]$_DFF_PN0_ CLK ) ;
    - tdc_valid[0] ( PIN tdc_valid[0] ) ( _100_ A ) ;
    - state ( u_check.state\[0\]$_DFF_PN0_ Q ) ( _100_ B ) ;
    - done ( PIN done ) ( _100_ Y ) ( u_check.state\[0\]$_DFF_PN0_ D ) ;
    - high ( u_check.state\[0\]$_DFF_PN0__1 L_HI ) ( u_check.state\[0\]$_DFF_PN0_ RESET_B ) ;
END NETS
END DESIGN
