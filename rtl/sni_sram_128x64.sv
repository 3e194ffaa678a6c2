module sni_sram_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  // bist collar
  assign macro_wen = bist_mode ? bist_wen : wen;
  assign macro_waddr = bist_mode ? bist_waddr : waddr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;
  assign macro_wmask = bist_mode ? bist_wmask : wmask;
  assign macro_ren = bist_mode ? bist_ren : ren;
  assign macro_raddr = bist_mode ? bist_raddr : raddr;

  fakeregfile_128x64 u_macro (
    .wclk(wclk),
    .rclk(rclk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata)
  );

endmodule
