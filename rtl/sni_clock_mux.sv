module sni_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // sel is static in every mode, so a plain mux is glitch free here
  assign clk_out = sel ? clk1 : clk0;

endmodule
