module sni_lane (core_clk,
    scan_en,
    disp_valid,
    res_valid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input disp_valid;
 output res_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire tie_low;
 wire gated_clk;
 wire first_qn;
 wire first_inverted;
 wire second_qn;
 wire third_qn;
 wire fourth_qn;
 wire fifth_qn;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 ICGx2_ASAP7_75t_L gate (.CLK(core_clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L first (.CLK(core_clk),
    .D(disp_valid),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R invert (.A(first_qn),
    .Y(first_inverted));
 SDFHx1_ASAP7_75t_L second (.CLK(core_clk),
    .D(tie_low),
    .QN(second_qn),
    .SE(tie_low),
    .SI(first_inverted));
 BUFx2_ASAP7_75t_R out0 (.A(second_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL third (.CLK(gated_clk),
    .D(disp_valid),
    .QN(third_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL fourth (.CLK(gated_clk),
    .D(third_qn),
    .QN(fourth_qn),
    .SE(scan_en),
    .SI(third_qn));
 SDFHx1_ASAP7_75t_R fifth (.CLK(gated_clk),
    .D(fourth_qn),
    .QN(fifth_qn),
    .SE(scan_en),
    .SI(fourth_qn));
 BUFx2_ASAP7_75t_R out1 (.A(fifth_qn),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R result (.A(fifth_qn),
    .Y(res_valid));
endmodule
