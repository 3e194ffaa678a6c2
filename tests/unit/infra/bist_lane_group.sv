module bist_lane_group (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       bist_mode,
  input  logic       bist_start,
  output logic       bist_done,
  output logic [9:0] bist_fail
);

  logic        mode_q;
  logic        start_q;
  logic        done;
  logic [9:0]  fail;
  logic [9:0]  ren;
  logic [9:0]  wen;
  logic [6:0]  addr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [639:0] rdata;

  // lane port registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode_q <= 1'b0;
      start_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      mode_q <= bist_mode;
      start_q <= bist_start;
      bist_done <= done;
      bist_fail <= fail;
    end
  end

  sni_bist #(
    .MACROS(10),
    .DATA_BITS(64),
    .ADDR_BITS(7),
    .MACRO_ADDR_BITS({4'd6, 4'd6, {8{4'd7}}}),
    .MACRO_MASKED(10'h3ff),
    .MACRO_DATA_BITS({10{10'd64}})
  ) u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start_q),
    .done(done),
    .fail(fail),
    .bist_ren(ren),
    .bist_wen(wen),
    .bist_addr(addr),
    .bist_wdata(wdata),
    .bist_wmask(wmask),
    .rdata(rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_bank0
    sni_sram_128x64 u_bank0_data (
      .wclk(core_clk), .rclk(core_clk), .wen(1'b0), .waddr('0), .wdata('0), .wmask('0),
      .ren(1'b0), .raddr('0), .rdata(rdata[64*m +: 64]),
      .bist_mode(mode_q), .bist_wen(wen[m]), .bist_waddr(addr), .bist_wdata(wdata), .bist_wmask(wmask),
      .bist_ren(ren[m]), .bist_raddr(addr)
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank1
    sni_sram_128x64 u_bank1_data (
      .wclk(core_clk), .rclk(core_clk), .wen(1'b0), .waddr('0), .wdata('0), .wmask('0),
      .ren(1'b0), .raddr('0), .rdata(rdata[64*(4+m) +: 64]),
      .bist_mode(mode_q), .bist_wen(wen[4+m]), .bist_waddr(addr), .bist_wdata(wdata), .bist_wmask(wmask),
      .bist_ren(ren[4+m]), .bist_raddr(addr)
    );
  end

  sni_sram_64x64 u_vmap0 (
    .wclk(core_clk), .rclk(core_clk), .wen(1'b0), .waddr('0), .wdata('0), .wmask('0),
    .ren(1'b0), .raddr('0), .rdata(rdata[575:512]),
    .bist_mode(mode_q), .bist_wen(wen[8]), .bist_waddr(addr[5:0]), .bist_wdata(wdata), .bist_wmask(wmask),
    .bist_ren(ren[8]), .bist_raddr(addr[5:0])
  );

  sni_sram_64x64 u_vmap1 (
    .wclk(core_clk), .rclk(core_clk), .wen(1'b0), .waddr('0), .wdata('0), .wmask('0),
    .ren(1'b0), .raddr('0), .rdata(rdata[639:576]),
    .bist_mode(mode_q), .bist_wen(wen[9]), .bist_waddr(addr[5:0]), .bist_wdata(wdata), .bist_wmask(wmask),
    .bist_ren(ren[9]), .bist_raddr(addr[5:0])
  );

endmodule
