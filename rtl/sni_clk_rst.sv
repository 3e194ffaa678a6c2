module sni_clk_rst (
  input  logic core_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic hresetn,
  output logic core_clk_out,
  output logic hclk_out,
  output logic core_rst_n_sync,
  output logic hresetn_sync
);

  sni_clock_mux u_core_clock_mux (
    .clk0(core_clk),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk_out(core_clk_out)
  );

  sni_clock_mux u_fabric_clock_mux (
    .clk0(hclk),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk_out(hclk_out)
  );

  sni_reset_sync u_core_reset_sync (
    .clk(core_clk_out),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  sni_reset_sync u_fabric_reset_sync (
    .clk(hclk_out),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(hresetn_sync)
  );

endmodule
