module panaro_sni (core_clk,
    core_rst_n,
    hclk,
    hresetn,
    scan_clk,
    scan_en,
    test_mode,
    seg_valid,
    seg_ready,
    seg_data,
    seg_side,
    name_valid,
    name_ready,
    name_data,
    name_last,
    hsel,
    haddr,
    htrans,
    hwrite,
    hsize,
    hburst,
    hprot,
    hwdata,
    hready,
    hreadyout,
    hresp,
    hrdata,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input hclk;
 input hresetn;
 input scan_clk;
 input scan_en;
 input test_mode;
 input seg_valid;
 output seg_ready;
 input [255:0] seg_data;
 input [63:0] seg_side;
 output name_valid;
 input name_ready;
 output [63:0] name_data;
 output name_last;
 input hsel;
 input [11:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [2:0] hburst;
 input [3:0] hprot;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output hresp;
 output [31:0] hrdata;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire high;
 wire ready_qn;
 wire ready_d;
 wire valid_qn;
 wire valid_d;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 INVx1_ASAP7_75t_L ready_toggle (.A(ready_qn),
    .Y(ready_d));
 SDFHx1_ASAP7_75t_L ready_flop (.CLK(core_clk),
    .D(ready_d),
    .QN(ready_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L ready_out (.A(ready_qn),
    .Y(seg_ready));
 AND2x2_ASAP7_75t_L valid_reset (.A(core_rst_n),
    .B(seg_valid),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_L valid_flop (.CLK(core_clk),
    .D(valid_d),
    .QN(valid_qn),
    .SE(scan_en),
    .SI(ready_qn));
 INVx1_ASAP7_75t_L valid_out (.A(valid_qn),
    .Y(name_valid));
 BUFx2_ASAP7_75t_L last_out (.A(low),
    .Y(name_last));
 BUFx2_ASAP7_75t_L ready_ahb (.A(high),
    .Y(hreadyout));
 BUFx2_ASAP7_75t_L resp_ahb (.A(low),
    .Y(hresp));
 sni_lane u_lane0 (.core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]));
 assign scan_out[0] = valid_qn;
 assign hrdata = 32'h00000000;
 assign name_data = 64'h0000000000000000;
endmodule
