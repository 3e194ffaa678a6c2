module sni_lane (core_clk,
    disp_valid,
    res_valid);
 input core_clk;
 input disp_valid;
 output res_valid;

 wire held;
 wire far;

 DFFHQNx1_ASAP7_75t_L first (.CLK(core_clk),
    .D(disp_valid),
    .QN(held));
 BUFx2_ASAP7_75t_L drive (.A(held),
    .Y(far));
 DFFHQNx1_ASAP7_75t_L second (.CLK(core_clk),
    .D(far),
    .QN(res_valid));
endmodule
