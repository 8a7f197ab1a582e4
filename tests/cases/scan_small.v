module scan_small (cfg_clk,
    core_clk,
    core_rst_n,
    data_in,
    data_out,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input cfg_clk;
 input core_clk;
 input core_rst_n;
 input data_in;
 output data_out;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire clock_trunk;
 wire gated_clk;
 wire gate_enable;
 wire shift_enable;
 wire scan_out_gate_0_Y;
 wire scan_lockup_0_Q;
 wire \c[0]_QN ;
 wire \c[1]_QN ;
 wire \k[0]_QN ;
 wire \k[1]_QN ;
 wire \k[2]_QN ;
 wire \k[3]_QN ;
 wire \k[4]_QN ;
 wire \k[5]_QN ;
 wire \g[0]_QN ;
 wire \g[1]_QN ;
 wire \g[2]_QN ;
 wire chain1_inverted;
 wire chain1_held;
 wire \d[0] ;
 wire \d[1] ;
 wire \d[2] ;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(scan_in[1]),
    .Y(net2));
 BUFx2_ASAP7_75t_L input3 (.A(scan_in[2]),
    .Y(net3));
 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clock_trunk));
 BUFx2_ASAP7_75t_L max_cap1 (.A(scan_en),
    .Y(shift_enable));
 SDFHx1_ASAP7_75t_L \c[0]$_DFF_P_  (.CLK(cfg_clk),
    .QN(\c[0]_QN ),
    .D(\d[0] ),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \c[1]$_DFF_P_  (.CLK(cfg_clk),
    .QN(\c[1]_QN ),
    .D(\c[0]_QN ),
    .SE(scan_en),
    .SI(\c[0]_QN ));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(cfg_clk),
    .D(\c[1]_QN ),
    .Q(scan_lockup_0_Q));
 SDFHx1_ASAP7_75t_L \k[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\k[0]_QN ),
    .D(\d[1] ),
    .SE(scan_en),
    .SI(scan_lockup_0_Q));
 SDFHx2_ASAP7_75t_L \k[1]$_DFF_P_  (.CLK(core_clk),
    .QN(\k[1]_QN ),
    .D(\k[0]_QN ),
    .SE(scan_en),
    .SI(\k[0]_QN ));
 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(\k[1]_QN ),
    .B(shift_enable),
    .Y(scan_out_gate_0_Y));
 BUFx2_ASAP7_75t_L output1 (.A(scan_out_gate_0_Y),
    .Y(scan_out[0]));
 NAND2x1_ASAP7_75t_R _10_ (.A(\k[0]_QN ),
    .B(data_in),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_L u_icg (.ENA(gate_enable),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_L \g[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(\g[0]_QN ),
    .D(\d[2] ),
    .SE(scan_en),
    .SI(net2));
 INVx1_ASAP7_75t_R _11_ (.A(\g[0]_QN ),
    .Y(chain1_inverted));
 SDFHx1_ASAP7_75t_L \g[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(\g[1]_QN ),
    .D(\g[0]_QN ),
    .SE(scan_en),
    .SI(chain1_inverted));
 HB1xp67_ASAP7_75t_L hold1 (.A(\g[1]_QN ),
    .Y(chain1_held));
 SDFHx1_ASAP7_75t_L \g[2]$_DFF_P_  (.CLK(gated_clk),
    .QN(\g[2]_QN ),
    .D(\g[1]_QN ),
    .SE(scan_en),
    .SI(chain1_held));
 BUFx2_ASAP7_75t_L output2 (.A(\g[2]_QN ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \k[2]$_DFF_P_  (.CLK(clock_trunk),
    .QN(\k[2]_QN ),
    .D(\k[5]_QN ),
    .SE(shift_enable),
    .SI(net3));
 SDFHx1_ASAP7_75t_L \k[3]$_DFF_P_  (.CLK(clock_trunk),
    .QN(\k[3]_QN ),
    .D(\k[2]_QN ),
    .SE(shift_enable),
    .SI(\k[2]_QN ));
 SDFHx1_ASAP7_75t_L \k[4]$_DFF_P_  (.CLK(clock_trunk),
    .QN(\k[4]_QN ),
    .D(\k[3]_QN ),
    .SE(shift_enable),
    .SI(\k[3]_QN ));
 SDFHx1_ASAP7_75t_L \k[5]$_DFF_P_  (.CLK(clock_trunk),
    .QN(\k[5]_QN ),
    .D(\k[4]_QN ),
    .SE(shift_enable),
    .SI(\k[4]_QN ));
 BUFx2_ASAP7_75t_L output3 (.A(\k[5]_QN ),
    .Y(scan_out[2]));
 AO21x1_ASAP7_75t_R _12_ (.A1(data_in),
    .A2(\k[1]_QN ),
    .B(\g[2]_QN ),
    .Y(\d[0] ));
 XOR2xp5_ASAP7_75t_R _13_ (.A(\c[1]_QN ),
    .B(data_in),
    .Y(\d[1] ));
 NOR2xp33_ASAP7_75t_R _14_ (.A(\k[3]_QN ),
    .B(core_rst_n),
    .Y(\d[2] ));
 BUFx2_ASAP7_75t_L output4 (.A(\k[4]_QN ),
    .Y(data_out));
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Right_2 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_7 ();
 DECAPx2_ASAP7_75t_R FILLER_0_9 ();
endmodule
