// A partition netlist with two scan flops a chain, in the form that the router writes, and two
// faults: the second flop of chain 5 takes scan_in[5] instead of the first flop, and the ends
// of chains 6 and 7 drive each other's scan_out. The scan flush must fail on it.
module l0c_quad (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire \chain0_first ;
 wire \chain0_last ;
 wire \chain1_first ;
 wire \chain1_last ;
 wire \chain2_first ;
 wire \chain2_last ;
 wire \chain3_first ;
 wire \chain3_last ;
 wire \chain4_first ;
 wire \chain4_last ;
 wire \chain5_first ;
 wire \chain5_last ;
 wire \chain6_first ;
 wire \chain6_last ;
 wire \chain7_first ;
 wire \chain7_last ;

 sg13g2_sdfrbpq_1 \chain0_first$_DFF_PN0_  (.Q(\chain0_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0_last$_DFF_PN0_  (.Q(\chain0_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain0_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_first$_DFF_PN0_  (.Q(\chain1_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1_last$_DFF_PN0_  (.Q(\chain1_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain1_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2_first$_DFF_PN0_  (.Q(\chain2_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2_last$_DFF_PN0_  (.Q(\chain2_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain2_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_first$_DFF_PN0_  (.Q(\chain3_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3_last$_DFF_PN0_  (.Q(\chain3_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain3_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain4_first$_DFF_PN0_  (.Q(\chain4_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain4_last$_DFF_PN0_  (.Q(\chain4_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain4_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain5_first$_DFF_PN0_  (.Q(\chain5_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain5_last$_DFF_PN0_  (.Q(\chain5_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain6_first$_DFF_PN0_  (.Q(\chain6_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[6]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain6_last$_DFF_PN0_  (.Q(\chain6_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain6_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain7_first$_DFF_PN0_  (.Q(\chain7_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[7]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain7_last$_DFF_PN0_  (.Q(\chain7_last ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\chain7_first ),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_buffer_0 (.A(\chain0_last ),
    .X(scan_out[0]));
 sg13g2_buf_1 scan_out_buffer_1 (.A(\chain1_last ),
    .X(scan_out[1]));
 sg13g2_buf_1 scan_out_buffer_2 (.A(\chain2_last ),
    .X(scan_out[2]));
 sg13g2_buf_1 scan_out_buffer_3 (.A(\chain3_last ),
    .X(scan_out[3]));
 sg13g2_buf_1 scan_out_buffer_4 (.A(\chain4_last ),
    .X(scan_out[4]));
 sg13g2_buf_1 scan_out_buffer_5 (.A(\chain5_last ),
    .X(scan_out[5]));
 sg13g2_buf_1 scan_out_buffer_6 (.A(\chain6_last ),
    .X(scan_out[7]));
 sg13g2_buf_1 scan_out_buffer_7 (.A(\chain7_last ),
    .X(scan_out[6]));
endmodule
