// Three stitched scan chains

module chain_part (clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [2:0] d;
 output [2:0] q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire \stage_q[0] ;
 wire \stage_q[1] ;
 wire \stage_q[2] ;
 wire gated_clk;

 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \stage[0]_reg  (.CLK(gated_clk),
    .QN(\stage_q[0] ),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_SL scan_fix (.A(\stage_q[0] ),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \stage[1]_reg  (.CLK(gated_clk),
    .QN(\stage_q[1] ),
    .D(d[1]),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \stage[2]_reg  (.CLK(clk),
    .QN(\stage_q[2] ),
    .D(d[2]),
    .SE(scan_en),
    .SI(\stage_q[1] ));
 BUFx2_ASAP7_75t_L scan_buffer (.A(\stage_q[2] ),
    .Y(net2));
 BUFx2_ASAP7_75t_L out0 (.A(net2),
    .Y(scan_out[0]));
 NAND2xp5_ASAP7_75t_L logic0 (.A(\stage_q[0] ),
    .B(\stage_q[1] ),
    .Y(q[0]));
 INVx1_ASAP7_75t_L logic1 (.A(\stage_q[2] ),
    .Y(q[1]));
 BUFx2_ASAP7_75t_L logic2 (.A(net2),
    .Y(q[2]));
 SDFHx1_ASAP7_75t_L lone_reg (.CLK(clk),
    .QN(scan_out[1]),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
endmodule

module chain_top (clk,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [2:0] d;
 output [2:0] q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire \link[0] ;
 wire \link[1] ;

 chain_part u_part (.clk(clk),
    .scan_en(scan_en),
    .d(d),
    .q(q),
    .scan_in({\link[1] ,
    scan_in[0]}),
    .scan_out({\link[0] ,
    scan_out[0]}));
 SDFHx1_ASAP7_75t_SL top_reg (.CLK(clk),
    .QN(\link[1] ),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_L out1 (.A(\link[0] ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R odd_reg (.CLK(clk),
    .QN(scan_out[2]),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
endmodule
