module sni_lane_ctx
  import sni_pkg::*;
  import sni_lane_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // input buffer head, held while the memories run their test
  input  logic                         test_hold,
  input  logic                         head_valid,
  input  logic [BEAT_BITS-1:0]         head_data,
  input  logic [SIDE_BITS-1:0]         head_side,
  output logic                         head_pop,

  // looked-up beat toward the trimmer
  output logic                         look_valid,
  output logic [2:0]                   look_kind,
  output logic [CTX_BITS-1:0]          look_ctx,
  output logic [3:0]                   look_alloc,
  output logic [15:0]                  look_handle,
  output logic [31:0]                  look_seq,
  output logic [31:0]                  look_end,
  output logic [8:0]                   look_next_row,
  output logic [5:0]                   look_len,
  output logic                         look_first,
  output logic                         look_last,
  output logic [BEAT_BITS-1:0]         look_data,
  input  logic                         look_take,

  // context table
  output logic [CONTEXTS*32-1:0]       table_head,
  output logic [CONTEXTS*8-1:0]        table_lap,
  output logic [CONTEXTS*8-1:0]        table_offset0,
  output logic [CONTEXTS*8-1:0]        table_offset1,
  output logic [CONTEXTS*8-1:0]        table_offset2,
  output logic [CONTEXTS*4-1:0]        table_alloc,
  output logic [CONTEXTS-1:0]          table_live,
  output logic [CONTEXTS-1:0]          table_closing,
  output logic [CONTEXTS-1:0]          table_timeout,
  output logic                         alloc_valid,
  output logic [CTX_BITS-1:0]          alloc_ctx,

  // held open toward the in-order queue's open port
  output logic                         side_open,
  output logic [CTX_BITS-1:0]          side_open_ctx,
  output logic [15:0]                  side_open_handle,

  // head advance
  input  logic                         bypass_valid,
  input  logic [CTX_BITS-1:0]          bypass_ctx,
  input  logic [31:0]                  bypass_head,
  input  logic                         drain_valid,
  input  logic [CTX_BITS-1:0]          drain_ctx,
  input  logic [31:0]                  drain_head,
  input  logic                         drain_wrap,

  // end of flow
  input  logic                         close_sent,
  input  logic [CTX_BITS-1:0]          close_sent_ctx,
  input  logic                         close_direct,
  input  logic [CTX_BITS-1:0]          close_direct_ctx,
  input  logic                         close_done,
  input  logic [CTX_BITS-1:0]          close_done_ctx,
  input  logic                         slot_free,
  input  logic [CTX_BITS-1:0]          slot_free_ctx,
  input  logic [15:0]                  timeout_cfg,

  // events
  output logic                         ev_beat,
  output logic                         ev_unknown,
  output logic                         ev_open,
  output logic                         ev_noctx,
  output logic                         ev_timeout
);

  localparam int R = ROWS_PER_CTX;
  localparam logic [1:0] ST_FREE = 2'd0;
  localparam logic [1:0] ST_ACTIVE = 2'd1;
  localparam logic [1:0] ST_CLOSING = 2'd2;
  localparam logic [1:0] ST_CLOSED = 2'd3;

  logic [CONTEXTS-1:0][1:0]  state;
  logic [CONTEXTS-1:0][15:0] handle;
  logic [CONTEXTS-1:0][3:0]  alloc;
  logic [CONTEXTS-1:0][31:0] head;
  logic [CONTEXTS-1:0][7:0]  lap;
  logic [CONTEXTS-1:0][7:0]  offset0;
  logic [CONTEXTS-1:0][7:0]  offset1;
  logic [CONTEXTS-1:0][7:0]  offset2;
  logic [CONTEXTS-1:0]       timed_out;
  logic [CONTEXTS-1:0]       done_seen;
  logic [CONTEXTS-1:0]       slot_seen;
  logic [CONTEXTS-1:0][15:0] idle;

  // beat fields
  logic [15:0] beat_handle;
  logic [31:0] beat_seq;
  logic [5:0]  beat_len;
  logic        beat_open;
  logic        beat_close;

  assign beat_handle = head_side[SIDE_HANDLE_LSB +: 16];
  assign beat_seq = head_side[SIDE_SEQ_LSB +: 32];
  assign beat_len = head_side[SIDE_LEN_LSB +: 6];
  assign beat_open = head_side[SIDE_OPEN];
  assign beat_close = head_side[SIDE_CLOSE];

  // handle match and free search
  logic [CONTEXTS-1:0] match;
  logic [CONTEXTS-1:0] free;
  logic                any_ended;
  logic                hit;
  logic [CTX_BITS-1:0] hit_ctx;
  logic                any_free;
  logic [CTX_BITS-1:0] free_ctx;

  always_comb begin
    any_ended = 1'b0;
    hit = 1'b0;
    hit_ctx = '0;
    any_free = 1'b0;
    free_ctx = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      match[c] = state[c] == ST_ACTIVE && handle[c] == beat_handle;
      // a closed context is taken in the cycle its last release event arrives
      free[c] = state[c] == ST_FREE
                || (state[c] == ST_CLOSED && (done_seen[c] || (close_done && close_done_ctx == CTX_BITS'(c)))
                    && (slot_seen[c] || (slot_free && slot_free_ctx == CTX_BITS'(c))));
      if (state[c] == ST_CLOSING || state[c] == ST_CLOSED) begin
        any_ended = 1'b1;
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (match[c]) begin
        hit = 1'b1;
        hit_ctx = CTX_BITS'(c);
      end
      if (free[c]) begin
        any_free = 1'b1;
        free_ctx = CTX_BITS'(c);
      end
    end
  end

  // table entries of the matched and the free context
  logic [3:0] hit_alloc;
  logic [3:0] free_alloc;

  always_comb begin
    hit_alloc = '0;
    free_alloc = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (hit_ctx == CTX_BITS'(c)) begin
        hit_alloc = alloc[c];
      end
      if (free_ctx == CTX_BITS'(c)) begin
        free_alloc = alloc[c];
      end
    end
  end

  // decision for the head beat
  logic look_ready;
  logic wait_free;
  logic hold_open;
  logic held_same;
  logic held_go;
  logic drop_unknown;
  logic do_alloc;
  logic do_noctx;
  logic do_close;
  logic reopen;
  logic pop;
  logic send;

  // an open that finds every context busy while one is ending waits in the holding register, and
  // the beats of other flows pass it; a second such open or a beat of the held flow waits in the buffer.
  // The held open takes a context beside the beat stream and reaches the in-order queue's open port
  // directly, in a cycle in which no open in the lookup register can reach that port.
  logic                held_valid;
  logic [15:0]         held_handle;
  logic [31:0]         held_seq;

  // an open on a handle that still maps sends a close for that flow first and stays one cycle
  assign look_ready = !look_valid || look_take;
  assign wait_free = beat_open && !hit && held_valid;
  assign hold_open = beat_open && !hit && !any_free && any_ended && !held_valid;
  assign held_same = held_valid && beat_handle == held_handle;
  assign held_go = held_valid && any_free && !test_hold && !(look_valid && look_kind == IQ_OPEN);
  assign drop_unknown = !beat_open && !hit;
  assign do_alloc = beat_open && !hit && any_free;
  assign do_noctx = beat_open && !hit && !any_free && !any_ended;
  assign do_close = beat_close && hit;
  assign reopen = beat_open && hit;
  assign pop = head_valid && look_ready && !wait_free && !held_same && !reopen && !test_hold;
  assign send = head_valid && look_ready && reopen && !test_hold;
  assign head_pop = pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      look_valid <= 1'b0;
    end else if (look_ready) begin
      look_valid <= (pop && !drop_unknown && !hold_open) || send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (held_go) begin
      held_valid <= 1'b0;
    end else if (pop && hold_open) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop && hold_open) begin
      held_handle <= beat_handle;
      held_seq <= beat_seq;
    end
  end

  // beat or held open allocating a context
  logic        alloc_now;
  logic [15:0] alloc_handle;
  logic [31:0] alloc_seq;

  assign alloc_now = (pop && do_alloc) || held_go;
  assign alloc_handle = held_go ? held_handle : beat_handle;
  assign alloc_seq = held_go ? held_seq : beat_seq;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      side_open <= 1'b0;
    end else begin
      side_open <= held_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (held_go) begin
      side_open_ctx <= free_ctx;
      side_open_handle <= held_handle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop || send) begin
      if (beat_open && !hit) begin
        look_kind <= do_noctx ? IQ_NOCTX : IQ_OPEN;
      end else if (beat_open || beat_close) begin
        look_kind <= IQ_CLOSE;
      end else begin
        look_kind <= IQ_DATA;
      end
      look_ctx <= hit ? hit_ctx : free_ctx;
      look_alloc <= hit ? hit_alloc : free_alloc + 4'd1;
      look_handle <= beat_handle;
      look_seq <= beat_seq;
      look_end <= beat_seq + {26'd0, beat_len};
      look_next_row <= beat_seq[13:5] + 9'd1;
      look_len <= beat_len;
      look_first <= head_side[SIDE_FIRST];
      look_last <= head_side[SIDE_LAST];
      look_data <= head_data;
    end
  end

  // idle tick every 64 cycles
  logic [5:0] prescale;
  logic       tick;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 6'd1;
    end
  end

  assign tick = prescale == 6'd63;

  // lap step of the bypass
  logic [7:0] bypass_lap;
  logic       bypass_wrap;

  always_comb begin
    bypass_lap = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (bypass_ctx == CTX_BITS'(c)) begin
        bypass_lap = lap[c];
      end
    end
  end

  assign bypass_wrap = bypass_head[13:6] - bypass_lap == 8'(R);

  // context table
  logic [CONTEXTS-1:0] timeout_due;
  logic [CONTEXTS-1:0] timeout_now;

  // one timeout a cycle, so that each is counted
  always_comb begin
    timeout_now = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      timeout_due[c] = state[c] == ST_ACTIVE && timeout_cfg != 16'd0 && idle[c] >= timeout_cfg
                       && !(((pop && do_close) || send) && hit_ctx == CTX_BITS'(c));
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (timeout_due[c]) begin
        timeout_now = '0;
        timeout_now[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic claimed;
      logic closed_here;
      claimed = alloc_now && free_ctx == CTX_BITS'(c);
      closed_here = ((pop && do_close) || send) && hit_ctx == CTX_BITS'(c);

      // flow state
      if (!core_rst_n) begin
        state[c] <= ST_FREE;
        alloc[c] <= '0;
        timed_out[c] <= 1'b0;
        done_seen[c] <= 1'b0;
        slot_seen[c] <= 1'b0;
      end else begin
        if (claimed) begin
          state[c] <= ST_ACTIVE;
          alloc[c] <= alloc[c] + 4'd1;
          timed_out[c] <= 1'b0;
        end else if (closed_here) begin
          state[c] <= ST_CLOSING;
          timed_out[c] <= 1'b0;
        end else if (timeout_now[c]) begin
          state[c] <= ST_CLOSING;
          timed_out[c] <= 1'b1;
        end else if (state[c] == ST_CLOSING && ((close_sent && close_sent_ctx == CTX_BITS'(c))
                                                || (close_direct && close_direct_ctx == CTX_BITS'(c)))) begin
          state[c] <= ST_CLOSED;
        end else if (state[c] == ST_CLOSED && done_seen[c] && slot_seen[c]) begin
          state[c] <= ST_FREE;
        end
        if (claimed) begin
          done_seen[c] <= 1'b0;
        end else if (close_done && close_done_ctx == CTX_BITS'(c)) begin
          done_seen[c] <= 1'b1;
        end
        if (claimed) begin
          slot_seen[c] <= 1'b0;
        end else if (slot_free && slot_free_ctx == CTX_BITS'(c)) begin
          slot_seen[c] <= 1'b1;
        end
      end

      // idle timer
      if (!core_rst_n) begin
        idle[c] <= '0;
      end else if (claimed || (pop && hit && hit_ctx == CTX_BITS'(c))) begin
        idle[c] <= '0;
      end else if (tick && state[c] == ST_ACTIVE && idle[c] != 16'hffff) begin
        idle[c] <= idle[c] + 16'd1;
      end

      // handle and head
      if (claimed) begin
        handle[c] <= alloc_handle;
        head[c] <= alloc_seq;
        lap[c] <= alloc_seq[13:6];
        offset0[c] <= 8'(c * R) - alloc_seq[13:6];
        offset1[c] <= 8'(c * R - R) - alloc_seq[13:6];
        offset2[c] <= 8'(c * R - 2 * R) - alloc_seq[13:6];
      end else if (drain_valid && drain_ctx == CTX_BITS'(c)) begin
        head[c] <= drain_head;
        if (drain_wrap) begin
          lap[c] <= lap[c] + 8'(R);
          offset0[c] <= offset0[c] - 8'(R);
          offset1[c] <= offset1[c] - 8'(R);
          offset2[c] <= offset2[c] - 8'(R);
        end
      end else if (bypass_valid && bypass_ctx == CTX_BITS'(c)) begin
        head[c] <= bypass_head;
        if (bypass_wrap) begin
          lap[c] <= lap[c] + 8'(R);
          offset0[c] <= offset0[c] - 8'(R);
          offset1[c] <= offset1[c] - 8'(R);
          offset2[c] <= offset2[c] - 8'(R);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      table_head[32*c +: 32] = head[c];
      table_lap[8*c +: 8] = lap[c];
      table_offset0[8*c +: 8] = offset0[c];
      table_offset1[8*c +: 8] = offset1[c];
      table_offset2[8*c +: 8] = offset2[c];
      table_alloc[4*c +: 4] = alloc[c];
      table_live[c] = state[c] == ST_ACTIVE || state[c] == ST_CLOSING;
      table_closing[c] = state[c] == ST_CLOSING;
      table_timeout[c] = timed_out[c];
    end
  end

  // judged only after a reset, since the lane's reset can start released at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an open of the stream never claims a context beside the held open
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(pop && do_alloc && held_go));
    end
  end

  // allocation notice and events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_valid <= 1'b0;
      alloc_ctx <= '0;
      ev_beat <= 1'b0;
      ev_unknown <= 1'b0;
      ev_open <= 1'b0;
      ev_noctx <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      alloc_valid <= alloc_now;
      alloc_ctx <= free_ctx;
      ev_beat <= pop;
      ev_unknown <= pop && drop_unknown;
      ev_open <= alloc_now;
      ev_noctx <= pop && do_noctx;
      ev_timeout <= |timeout_now;
    end
  end

endmodule
