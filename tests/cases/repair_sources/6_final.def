VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN repair_sources_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 480 3780 N DO 95 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - _100_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - u_check.state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - u_check.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 24000 3780 ) N ;
    - u_check.state\[0\]$_DFF_PN0__1 sg13g2_tiehi + PLACED ( 14400 3780 ) N ;
    - input3 sg13g2_buf_1 + PLACED ( 1440 3780 ) N ;
    - rebuffer7 sg13g2_buf_1 + PLACED ( 7200 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 19200 3780 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 2880 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 480 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - tdc_valid[0] + NET tdc_valid[0] + DIRECTION INPUT + USE SIGNAL ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_gated ( clkbuf_0_clk X ) ( u_check.u_gate.u_cell CLK ) + USE CLOCK ;
    - clk_leaf ( u_check.u_gate.u_cell GCLK ) ( u_check.state\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - tdc_valid[0] ( PIN tdc_valid[0] ) ( hold12 A ) ;
    - net1 ( hold12 X ) ( input3 A ) ;
    - net2 ( input3 X ) ( _100_ A ) ;
    - state ( u_check.state\[0\]$_DFF_PN0_ Q ) ( _100_ B ) ;
    - done ( PIN done ) ( _100_ Y ) ( rebuffer7 A ) ;
    - net3 ( rebuffer7 X ) ( u_check.state\[0\]$_DFF_PN0_ D ) ;
    - high ( u_check.state\[0\]$_DFF_PN0__1 L_HI ) ( u_check.state\[0\]$_DFF_PN0_ RESET_B ) ;
END NETS
END DESIGN
