module sni_lane (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire held;

 SDFHx1_ASAP7_75t_L hold_flop (.CLK(core_clk),
    .D(held),
    .QN(held),
    .SE(scan_en),
    .SI(scan_in));
 assign scan_out = held;
endmodule
