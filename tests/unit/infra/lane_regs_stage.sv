module lane_regs_stage (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lreg_valid,
  input  logic        lreg_write,
  input  logic [5:0]  lreg_addr,
  input  logic [31:0] lreg_wdata,
  output logic [31:0] lreg_rdata,
  output logic [15:0] timeout_cfg,
  input  logic        ev_beat,
  input  logic [5:0]  ev_bytes_below,
  input  logic [5:0]  ev_bytes_beyond
);

  // port registers as in the lane
  logic        valid_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      lreg_rdata <= '0;
    end else begin
      valid_q <= lreg_valid;
      write_q <= lreg_write;
      lreg_rdata <= rdata;
    end
    addr_q <= lreg_addr;
    wdata_q <= lreg_wdata;
  end

  sni_lane_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lreg_valid(valid_q),
    .lreg_write(write_q),
    .lreg_addr(addr_q),
    .lreg_wdata(wdata_q),
    .lreg_rdata(rdata),
    .timeout_cfg(timeout_cfg),
    .ev_beat(ev_beat),
    .ev_unknown(1'b0),
    .ev_stale(1'b0),
    .ev_open(1'b0),
    .ev_noctx(1'b0),
    .ev_timeout(1'b0),
    .ev_record(1'b0),
    .ev_conflict(1'b0),
    .ev_bytes_below(ev_bytes_below),
    .ev_bytes_beyond(ev_bytes_beyond)
  );

endmodule
