module panaro_sni (core_clk,
    seg_valid,
    seg_ready);
 input core_clk;
 input seg_valid;
 output seg_ready;

 wire dispatch0;
 wire result0;
 wire taken0;
 wire dispatch1;
 wire result1;
 wire taken1;
 wire dispatch2;
 wire result2;
 wire taken2;
 wire dispatch3;
 wire result3;
 wire taken3;

 DFFHQNx1_ASAP7_75t_L send0 (.CLK(core_clk),
    .D(seg_valid),
    .QN(dispatch0));
 sni_lane u_lane0 (.core_clk(core_clk),
    .disp_valid(dispatch0),
    .res_valid(result0));
 DFFHQNx1_ASAP7_75t_L take0 (.CLK(core_clk),
    .D(result0),
    .QN(taken0));
 DFFHQNx1_ASAP7_75t_L send1 (.CLK(core_clk),
    .D(seg_valid),
    .QN(dispatch1));
 sni_lane u_lane1 (.core_clk(core_clk),
    .disp_valid(dispatch1),
    .res_valid(result1));
 DFFHQNx1_ASAP7_75t_L take1 (.CLK(core_clk),
    .D(result1),
    .QN(taken1));
 DFFHQNx1_ASAP7_75t_L send2 (.CLK(core_clk),
    .D(seg_valid),
    .QN(dispatch2));
 sni_lane u_lane2 (.core_clk(core_clk),
    .disp_valid(dispatch2),
    .res_valid(result2));
 DFFHQNx1_ASAP7_75t_L take2 (.CLK(core_clk),
    .D(result2),
    .QN(taken2));
 DFFHQNx1_ASAP7_75t_L send3 (.CLK(core_clk),
    .D(seg_valid),
    .QN(dispatch3));
 sni_lane u_lane3 (.core_clk(core_clk),
    .disp_valid(dispatch3),
    .res_valid(result3));
 DFFHQNx1_ASAP7_75t_L take3 (.CLK(core_clk),
    .D(result3),
    .QN(taken3));
 AND4x1_ASAP7_75t_L ready (.A(taken0),
    .B(taken1),
    .C(taken2),
    .D(taken3),
    .Y(seg_ready));
endmodule
