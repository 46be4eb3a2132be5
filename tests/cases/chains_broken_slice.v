module slc_slice (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire net10;
 wire net11;
 wire \u_crossbar._01_ ;
 wire \u_crossbar._02_ ;
 wire net12;
 wire \u_crossbar._03_ ;
 wire \u_crossbar._04_ ;
 wire net20;
 wire _40_;
 wire _50_;
 wire net30;
 wire _80_;
 wire _90_;
 wire _100_;
 wire net21;
 wire _41_;
 wire _51_;
 wire net31;
 wire _81_;
 wire _91_;
 wire _101_;
 wire net22;
 wire _42_;
 wire _52_;
 wire net32;
 wire _82_;
 wire _92_;
 wire _102_;
 wire net23;
 wire _43_;
 wire _53_;
 wire net33;
 wire _83_;
 wire _93_;
 wire _103_;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net10));
 SDFHx1_ASAP7_75t_R \u_crossbar.grant[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_crossbar._01_ ),
    .D(\u_crossbar._02_ ),
    .SE(scan_en),
    .SI(net10));
 SDFHx1_ASAP7_75t_R \u_crossbar.grant[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_crossbar._02_ ),
    .D(\u_crossbar._01_ ),
    .SE(scan_en),
    .SI(\u_crossbar._01_ ));
 BUFx2_ASAP7_75t_R output1 (.A(\u_crossbar._02_ ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_crossbar.busy$_DFF_P_  (.CLK(clk),
    .QN(net11),
    .D(\u_crossbar._02_ ),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R _20_ (.A(net11),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_crossbar.state[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_crossbar._03_ ),
    .D(\u_crossbar._02_ ),
    .SE(scan_en),
    .SI(net12));
 SDFHx1_ASAP7_75t_R \u_crossbar.state[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_crossbar._04_ ),
    .D(\u_crossbar._01_ ),
    .SE(scan_en),
    .SI(\u_crossbar._03_ ));
 BUFx2_ASAP7_75t_R hold1 (.A(\u_crossbar._04_ ),
    .Y(net12));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(net20));
 AND2x2_ASAP7_75t_R _30_ (.A(net20),
    .B(rst_n),
    .Y(_40_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_in[0]$_SDFF_PP0_  (.CLK(clk),
    .D(_40_),
    .QN(_50_));
 INVx1_ASAP7_75t_R _60_ (.A(_50_),
    .Y(net30));
 AND2x2_ASAP7_75t_R _70_ (.A(rst_n),
    .B(_80_),
    .Y(_90_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_out_q[0]$_SDFF_PP0_  (.CLK(clk),
    .D(_90_),
    .QN(_100_));
 INVx1_ASAP7_75t_R _110_ (.A(_100_),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[3]),
    .Y(net21));
 AND2x2_ASAP7_75t_R _31_ (.A(net21),
    .B(rst_n),
    .Y(_41_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_in[1]$_SDFF_PP0_  (.CLK(clk),
    .D(_41_),
    .QN(_51_));
 INVx1_ASAP7_75t_R _61_ (.A(_51_),
    .Y(net31));
 AND2x2_ASAP7_75t_R _71_ (.A(rst_n),
    .B(_81_),
    .Y(_91_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_out_q[1]$_SDFF_PP0_  (.CLK(clk),
    .D(_91_),
    .QN(_101_));
 INVx1_ASAP7_75t_R _111_ (.A(_101_),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R input4 (.A(scan_in[4]),
    .Y(net22));
 AND2x2_ASAP7_75t_R _32_ (.A(net22),
    .B(rst_n),
    .Y(_42_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_in[2]$_SDFF_PP0_  (.CLK(clk),
    .D(_42_),
    .QN(_52_));
 INVx1_ASAP7_75t_R _62_ (.A(_52_),
    .Y(net32));
 AND2x2_ASAP7_75t_R _72_ (.A(rst_n),
    .B(_82_),
    .Y(_92_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_out_q[2]$_SDFF_PP0_  (.CLK(clk),
    .D(_92_),
    .QN(_102_));
 INVx1_ASAP7_75t_R _112_ (.A(_102_),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R input5 (.A(scan_in[5]),
    .Y(net23));
 AND2x2_ASAP7_75t_R _33_ (.A(net23),
    .B(rst_n),
    .Y(_43_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_in[3]$_SDFF_PP0_  (.CLK(clk),
    .D(_43_),
    .QN(_53_));
 INVx1_ASAP7_75t_R _63_ (.A(_53_),
    .Y(net33));
 AND2x2_ASAP7_75t_R _73_ (.A(rst_n),
    .B(_83_),
    .Y(_93_));
 DFFHQNx1_ASAP7_75t_R \bank_scan_out_q[3]$_SDFF_PP0_  (.CLK(clk),
    .D(_93_),
    .QN(_103_));
 INVx1_ASAP7_75t_R _113_ (.A(_103_),
    .Y(scan_out[5]));
 slc_bank u_bank0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({net31,
    net30}),
    .scan_out({_81_,
    _80_}));
 slc_bank u_bank1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({net33,
    net32}),
    .scan_out({_83_,
    _82_}));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
