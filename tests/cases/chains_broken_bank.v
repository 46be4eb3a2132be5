module slc_bank (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire \u_tag_pipeline._01_ ;
 wire \u_tag_pipeline._02_ ;
 wire \u_tag_pipeline._03_ ;
 wire \u_tag_pipeline._04_ ;
 wire _05_;

 BUFx2_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_tag_pipeline.valid[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_tag_pipeline._01_ ),
    .D(\u_tag_pipeline._04_ ),
    .SE(scan_en),
    .SI(net1));
 INVx1_ASAP7_75t_R _10_ (.A(\u_tag_pipeline._01_ ),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_tag_pipeline.valid[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_tag_pipeline._02_ ),
    .D(\u_tag_pipeline._01_ ),
    .SE(scan_en),
    .SI(net2));
 BUFx2_ASAP7_75t_R output1 (.A(\u_tag_pipeline._02_ ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_tag_pipeline.hit$_DFF_P_  (.CLK(clk),
    .QN(\u_tag_pipeline._03_ ),
    .D(\u_tag_pipeline._02_ ),
    .SE(scan_en),
    .SI(scan_in[1]));
 NAND2x1_ASAP7_75t_R _11_ (.A(\u_tag_pipeline._03_ ),
    .B(\u_tag_pipeline._02_ ),
    .Y(\u_tag_pipeline._04_ ));
 TIELOx1_ASAP7_75t_R _12_ (.L(_05_));
 SDFHx1_ASAP7_75t_R \u_tag_pipeline.miss$_DFF_P_  (.CLK(clk),
    .QN(net3),
    .D(\u_tag_pipeline._04_ ),
    .SE(scan_en),
    .SI(_05_));
 INVx1_ASAP7_75t_R _13_ (.A(net3),
    .Y(net4));
 BUFx2_ASAP7_75t_R output2 (.A(net4),
    .Y(scan_out[1]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
endmodule
