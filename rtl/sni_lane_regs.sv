module sni_lane_regs
  import sni_lane_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lreg_valid,
  input  logic        lreg_write,
  input  logic [5:0]  lreg_addr,
  input  logic [31:0] lreg_wdata,
  output logic [31:0] lreg_rdata,
  output logic [15:0] timeout_cfg,
  input  logic        ev_beat,
  input  logic        ev_unknown,
  input  logic        ev_stale,
  input  logic        ev_open,
  input  logic        ev_noctx,
  input  logic        ev_timeout,
  input  logic        ev_record,
  input  logic        ev_conflict,
  input  logic [5:0]  ev_bytes_below,
  input  logic [5:0]  ev_bytes_beyond
);

  localparam int COUNTERS = 10;

  // event registers
  logic [5:0] below_q;
  logic [5:0] beyond_q;
  logic [7:0] pulse_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pulse_q <= '0;
      below_q <= '0;
      beyond_q <= '0;
    end else begin
      pulse_q <= {ev_record, ev_timeout, ev_noctx, ev_open, ev_conflict, ev_stale, ev_unknown, ev_beat};
      below_q <= ev_bytes_below;
      beyond_q <= ev_bytes_beyond;
    end
  end

  // saturating counters, indexed by word address minus one
  logic [COUNTERS-1:0][31:0] count;
  logic [5:0]  increment [COUNTERS];

  always_comb begin
    increment[0] = {5'd0, pulse_q[0]};
    increment[1] = {5'd0, pulse_q[1]};
    increment[2] = {5'd0, pulse_q[2]};
    increment[3] = below_q;
    increment[4] = beyond_q;
    increment[5] = {5'd0, pulse_q[3]};
    increment[6] = {5'd0, pulse_q[4]};
    increment[7] = {5'd0, pulse_q[5]};
    increment[8] = {5'd0, pulse_q[6]};
    increment[9] = {5'd0, pulse_q[7]};
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [32:0] sum;
      sum = {1'b0, count[i]} + {27'd0, increment[i]};
      if (!core_rst_n) begin
        count[i] <= '0;
      end else if (sum[32]) begin
        count[i] <= '1;
      end else begin
        count[i] <= sum[31:0];
      end
    end
  end

  // configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timeout_cfg <= sni_pkg::IDLE_TIMEOUT_RESET;
    end else if (lreg_valid && lreg_write && lreg_addr == LREG_TIMEOUT) begin
      timeout_cfg <= lreg_wdata[15:0];
    end
  end

  // read port
  logic [3:0] counter_index;

  assign counter_index = 4'(lreg_addr - LREG_BEATS);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lreg_rdata <= '0;
    end else if (!lreg_valid || lreg_write) begin
      lreg_rdata <= '0;
    end else if (lreg_addr == LREG_TIMEOUT) begin
      lreg_rdata <= {16'd0, timeout_cfg};
    end else if (lreg_addr >= LREG_BEATS && lreg_addr <= LREG_RECORDS) begin
      lreg_rdata <= count[counter_index];
    end else begin
      lreg_rdata <= '0;
    end
  end

endmodule
