module bist_top_group (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       bist_mode,
  input  logic       bist_start,
  output logic       bist_done,
  output logic [2:0] bist_fail
);

  logic         start_q;
  logic [2:0]   ren;
  logic [2:0]   wen;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [255:0] wmask;
  logic [767:0] rdata;

  // matches the lanes' input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  sni_bist #(
    .MACROS(3),
    .DATA_BITS(256),
    .ADDR_BITS(8),
    .MACRO_ADDR_BITS({4'd6, 4'd8, 4'd8}),
    .MACRO_MASKED(3'b000),
    .MACRO_DATA_BITS({3{10'd256}})
  ) u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start_q),
    .done(bist_done),
    .fail(bist_fail),
    .bist_ren(ren),
    .bist_wen(wen),
    .bist_addr(addr),
    .bist_wdata(wdata),
    .bist_wmask(wmask),
    .rdata(rdata)
  );

  sni_sram_256x256 u_stage0 (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[255:0]),
    .bist_mode(bist_mode), .bist_ce(ren[0] | wen[0]), .bist_we(wen[0]), .bist_addr(addr), .bist_wdata(wdata)
  );

  sni_sram_256x256 u_stage1 (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata('0), .rdata(rdata[511:256]),
    .bist_mode(bist_mode), .bist_ce(ren[1] | wen[1]), .bist_we(wen[1]), .bist_addr(addr), .bist_wdata(wdata)
  );

  sni_sram_64x256 u_names (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(6'd0), .wdata('0), .rdata(rdata[767:512]),
    .bist_mode(bist_mode), .bist_ce(ren[2] | wen[2]), .bist_we(wen[2]), .bist_addr(addr[5:0]), .bist_wdata(wdata)
  );

endmodule
