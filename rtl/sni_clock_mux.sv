module sni_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // sel is static in every mode; kit cells keep the two clock arcs apart for case analysis
  INVx1_ASAP7_75t_L u_sel_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(sel),
    .A2(clk1),
    .B1(sel_n),
    .B2(clk0),
    .Y(clk_out)
  );

endmodule
