module sni_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;
  logic test_mode_n;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan drives the reset pin directly; the bypass is built from kit cells so that case analysis
  // on test_mode cuts the raw pin, which a mapped mux with a consensus term would not allow
  INVx1_ASAP7_75t_L u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(held),
    .Y(rst_n_out)
  );

endmodule
