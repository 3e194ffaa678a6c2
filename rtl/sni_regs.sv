module sni_regs
  import sni_pkg::*;
#(
  parameter int LANE_PIPE_STAGES = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [11:0]  xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,
  input  logic         ev_seg_beat,
  input  logic         ev_rule_drop,
  input  logic         ev_record_out,
  input  logic         ev_name_trunc,
  output logic         bist_hold,
  input  logic         out_idle,
  output logic         bist_mode,
  output logic         bist_start,
  input  logic [4:0]   bist_done,
  input  logic [42:0]  bist_fail,
  output logic [3:0]   lreg_valid,
  output logic         lreg_write,
  output logic [5:0]   lreg_addr,
  output logic [31:0]  lreg_wdata,
  input  logic [127:0] lreg_rdata
);

  localparam int LANE_READ_CYCLES = sni_lane_pkg::LREG_LATENCY + LANE_PIPE_STAGES + 1;
  localparam logic [3:0] HOLD_SETTLE = 4'd8;

  // request crossing
  logic req_seen;

  sni_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(xfer_req),
    .q(req_seen)
  );

  // access sequence
  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    DECODE,
    LANE_READ,
    RELEASE
  } state_t;

  state_t      state;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [5:0]  wait_count;

  // request fields, held stable by the fabric side while the request is up
  always_ff @(posedge core_clk) begin
    if (state == CAPTURE) begin
      access_addr <= {xfer_addr[11:2], 2'b00};
      access_write <= xfer_write;
      access_wdata <= xfer_wdata;
    end
  end

  logic        lane_access;
  logic [1:0]  lane_index;
  logic [31:0] local_rdata;
  logic        timeout_write;
  logic        bist_write;

  assign lane_access = access_addr[11:8] == REG_LANE_BASE[11:8];
  assign lane_index = access_addr[7:6];
  assign timeout_write = state == DECODE && access_write && access_addr == REG_IDLE_TIMEOUT;
  assign bist_write = state == DECODE && access_write && access_addr == REG_BIST_CTRL && access_wdata[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      xfer_ack <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          state <= DECODE;
        end

        DECODE: begin
          if (lane_access && !access_write) begin
            state <= LANE_READ;
            wait_count <= 6'(LANE_READ_CYCLES);
          end else begin
            state <= RELEASE;
            xfer_ack <= 1'b1;
          end
        end

        LANE_READ: begin
          if (wait_count == 6'd0) begin
            state <= RELEASE;
            xfer_ack <= 1'b1;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        default: begin
          if (!req_seen) begin
            state <= IDLE;
            xfer_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // lane register bus
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lreg_valid <= '0;
      lreg_write <= 1'b0;
      lreg_addr <= '0;
      lreg_wdata <= '0;
    end else if (timeout_write) begin
      lreg_valid <= 4'b1111;
      lreg_write <= 1'b1;
      lreg_addr <= sni_lane_pkg::LREG_TIMEOUT;
      lreg_wdata <= {16'd0, access_wdata[15:0]};
    end else if (state == DECODE && lane_access && !access_write) begin
      lreg_valid <= 4'b0001 << lane_index;
      lreg_write <= 1'b0;
      lreg_addr <= {2'b00, access_addr[5:2]};
      lreg_wdata <= '0;
    end else begin
      lreg_valid <= '0;
      lreg_write <= 1'b0;
    end
  end

  logic [127:0] lane_rdata;

  always_ff @(posedge core_clk) begin
    lane_rdata <= lreg_rdata;
  end

  // read data, loaded only with the acknowledge
  always_ff @(posedge core_clk) begin
    if (state == DECODE && !(lane_access && !access_write)) begin
      xfer_rdata <= access_write ? '0 : local_rdata;
    end else if (state == LANE_READ && wait_count == 6'd0) begin
      xfer_rdata <= lane_rdata[32*lane_index +: 32];
    end
  end

  // configuration
  logic [15:0] idle_timeout;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_timeout <= IDLE_TIMEOUT_RESET;
    end else if (timeout_write) begin
      idle_timeout <= access_wdata[15:0];
    end
  end

  // top counters
  logic [3:0]  event_q;
  logic [3:0][31:0] count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_name_trunc, ev_record_out, ev_rule_drop, ev_seg_beat};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_rst_n) begin
        count[i] <= '0;
      end else if (event_q[i] && count[i] != '1) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // bist sequence
  logic        bist_requested;
  logic        bist_counting;
  logic [3:0]  hold_time;
  logic        out_idle_q;
  logic [4:0]  done_q;
  logic [42:0] fail_q;
  logic [31:0] bist_cycles;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_idle_q <= 1'b0;
      done_q <= '0;
      fail_q <= '0;
    end else begin
      out_idle_q <= out_idle;
      done_q <= bist_done;
      fail_q <= bist_fail;
    end
  end

  // the hold must reach the input and the name output before the idle flag can be trusted
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_requested <= 1'b0;
      bist_hold <= 1'b0;
      hold_time <= '0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (bist_write && !bist_requested) begin
        bist_requested <= 1'b1;
        bist_hold <= 1'b1;
      end
      if (bist_hold && hold_time != HOLD_SETTLE) begin
        hold_time <= hold_time + 4'd1;
      end
      if (bist_hold && hold_time == HOLD_SETTLE && out_idle_q && !bist_mode) begin
        bist_mode <= 1'b1;
        bist_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_counting <= 1'b0;
      bist_cycles <= '0;
    end else if (bist_write && !bist_requested) begin
      bist_counting <= 1'b1;
    end else if (bist_counting && done_q == 5'b11111) begin
      bist_counting <= 1'b0;
    end else if (bist_counting) begin
      bist_cycles <= bist_cycles + 32'd1;
    end
  end

  // register read mux
  always_comb begin
    case (access_addr)
      REG_IDLE_TIMEOUT: local_rdata = {16'd0, idle_timeout};
      REG_BIST_CTRL: local_rdata = {31'd0, bist_requested};
      REG_BIST_STATUS: local_rdata = {23'd0, done_q, bist_hold, fail_q != '0, bist_mode, done_q == 5'b11111};
      REG_BIST_FAIL0: local_rdata = fail_q[31:0];
      REG_BIST_FAIL1: local_rdata = {21'd0, fail_q[42:32]};
      REG_BIST_CYCLES: local_rdata = bist_cycles;
      REG_SEG_BEATS: local_rdata = count[0];
      REG_RULE_DROPS: local_rdata = count[1];
      REG_RECORDS_OUT: local_rdata = count[2];
      REG_NAMES_TRUNCATED: local_rdata = count[3];
      default: local_rdata = '0;
    endcase
  end

endmodule
