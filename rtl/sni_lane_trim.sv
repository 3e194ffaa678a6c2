module sni_lane_trim
  import sni_pkg::*;
  import sni_lane_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // looked-up beat
  input  logic                         look_valid,
  input  logic [2:0]                   look_kind,
  input  logic [CTX_BITS-1:0]          look_ctx,
  input  logic [3:0]                   look_alloc,
  input  logic [15:0]                  look_handle,
  input  logic [31:0]                  look_seq,
  input  logic [31:0]                  look_end,
  input  logic [8:0]                   look_next_row,
  input  logic [5:0]                   look_len,
  input  logic                         look_first,
  input  logic                         look_last,
  input  logic [BEAT_BITS-1:0]         look_data,
  output logic                         look_take,

  // context table
  input  logic [CONTEXTS*32-1:0]       table_head,
  input  logic [CONTEXTS*8-1:0]        table_lap,
  input  logic [CONTEXTS*8-1:0]        table_offset0,
  input  logic [CONTEXTS*8-1:0]        table_offset1,
  input  logic [CONTEXTS*8-1:0]        table_offset2,
  input  logic [CONTEXTS*4-1:0]        table_alloc,
  input  logic [CONTEXTS-1:0]          table_live,
  input  logic [CONTEXTS-1:0]          table_closing,

  // row states
  input  logic [4*BANK_ROWS-1:0]       row_state,

  // merge stage in flight
  input  logic [1:0]                   merge_write,
  input  logic [2*ROW_BITS-1:0]        merge_row,
  input  logic                         merge_busy,
  input  logic [CTX_BITS-1:0]          merge_busy_ctx,

  // head advance by the drain
  input  logic                         drain_closing,
  input  logic                         drain_valid,
  input  logic [CTX_BITS-1:0]          drain_ctx,
  input  logic [5:0]                   drain_count,
  input  logic                         drain_pass,

  // in-order queue port
  input  logic                         queue_credit,
  input  logic                         queue_busy,
  input  logic                         queue_draining,
  output logic                         queue_valid,
  output logic                         queue_open,
  output logic [2:0]                   queue_kind,
  output logic [CTX_BITS-1:0]          queue_ctx,
  output logic [15:0]                  queue_handle,
  output logic [5:0]                   queue_count,
  output logic [4:0]                   queue_shift,
  output logic [BEAT_BITS-1:0]         queue_data,
  output logic                         queue_potential,
  output logic                         queue_wait,
  output logic                         close_sent,
  output logic [CTX_BITS-1:0]          close_sent_ctx,

  // head advance by the bypass
  output logic                         bypass_valid,
  output logic [CTX_BITS-1:0]          bypass_ctx,
  output logic [31:0]                  bypass_head,
  output logic [5:0]                   bypass_count,

  // beat toward the merge
  output logic                         merge_load,
  output logic                         merge_window,
  output logic [CTX_BITS-1:0]          merge_ctx,
  output logic                         merge_first,
  output logic                         merge_last,
  output logic [2*ROW_BITS-1:0]        merge_rows,
  output logic [63:0]                  merge_mask,
  output logic [63:0]                  merge_below,
  output logic [1:0]                   merge_empty,
  output logic [BEAT_BITS-1:0]         merge_data,
  output logic [5:0]                   merge_start,

  // valid map read for the merge
  output logic [1:0]                   vmap_read,
  output logic [11:0]                  vmap_read_word,

  // trim stage occupancy for the drain
  output logic                         trim_block,
  output logic [CTX_BITS-1:0]          trim_ctx,
  output logic [2*ROW_BITS-1:0]        trim_row,
  output logic                         stage_valid,
  output logic [CTX_BITS-1:0]          stage_ctx,

  // events
  output logic                         ev_stale,
  output logic [5:0]                   ev_bytes_below,
  output logic [5:0]                   ev_bytes_beyond
);

  localparam int R = ROWS_PER_CTX;
  localparam int WINDOW_ROWS = 2 * R;

  // row ring position of a row from the context's lap base
  function automatic logic [ROW_BITS-1:0] ring_row(input logic [7:0] m, input logic [7:0] lap,
                                                   input logic [7:0] offset0, input logic [7:0] offset1,
                                                   input logic [7:0] offset2);
    logic [7:0] step;
    logic [7:0] row;
    step = m - lap;
    if (step >= 8'(2 * R)) begin
      row = m + offset2;
    end else if (step >= 8'(R)) begin
      row = m + offset1;
    end else begin
      row = m + offset0;
    end
    return row[ROW_BITS-1:0];
  endfunction

  // bit i set when i is below the value
  function automatic logic [63:0] below_bits(input logic [5:0] value);
    logic [63:0] bits;
    logic [63:0] wider;
    bits = '0;
    bits[0] = value[0];
    for (int k = 1; k < 6; k++) begin
      wider = '0;
      for (int i = 0; i < (1 << k); i++) begin
        wider[i] = value[k] | bits[i];
        wider[i + (1 << k)] = value[k] & bits[i];
      end
      bits = wider;
    end
    return bits;
  endfunction

  // stage registers
  logic                   trim_valid;
  logic                   refresh;
  logic [2:0]             kind;
  logic [CTX_BITS-1:0]    ctx;
  logic [3:0]             alloc;
  logic [15:0]            handle;
  logic [31:0]            seq;
  logic [31:0]            seq_end;
  logic [5:0]             len;
  logic                   first;
  logic                   last;
  logic                   near;
  logic                   far_above;
  logic [12:0]            distance;
  logic [8:0]             row_delta;
  logic [1:0][ROW_BITS-1:0] bank_row;
  logic [5:0]             correction;
  logic [4:0]             head_low;
  logic [BEAT_BITS-1:0]   data;

  // the next beat, or the held beat on a refresh
  logic [2:0]             src_kind;
  logic [CTX_BITS-1:0]    src_ctx;
  logic [31:0]            src_seq;
  logic [8:0]             src_next_row;

  assign src_kind = refresh ? kind : look_kind;
  assign src_ctx = refresh ? ctx : look_ctx;
  assign src_seq = refresh ? seq : look_seq;
  assign src_next_row = refresh ? src_seq[13:5] + 9'd1 : look_next_row;

  // distance to the next expected byte
  logic [31:0] ctx_head;
  logic [7:0]  ctx_lap;
  logic [7:0]  ctx_offset0;
  logic [7:0]  ctx_offset1;
  logic [7:0]  ctx_offset2;
  logic [31:0] diff;
  logic        diff_near;
  logic [5:0]  advance;
  logic [8:0]  head_next_row;

  always_comb begin
    ctx_head = '0;
    ctx_lap = '0;
    ctx_offset0 = '0;
    ctx_offset1 = '0;
    ctx_offset2 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (src_ctx == CTX_BITS'(c)) begin
        ctx_head = table_head[32*c +: 32];
        ctx_lap = table_lap[8*c +: 8];
        ctx_offset0 = table_offset0[8*c +: 8];
        ctx_offset1 = table_offset1[8*c +: 8];
        ctx_offset2 = table_offset2[8*c +: 8];
      end
    end
  end
  assign diff = src_seq - ctx_head;

  // ring rows of the beat, or of the head for a close
  logic                row_bank;
  logic [ROW_BITS-1:0] first_row;
  logic [ROW_BITS-1:0] second_row;

  assign row_bank = src_kind == IQ_CLOSE ? ctx_head[5] : src_seq[5];
  assign first_row = ring_row(src_kind == IQ_CLOSE ? ctx_head[13:6] : src_seq[13:6],
                              ctx_lap, ctx_offset0, ctx_offset1, ctx_offset2);
  assign second_row = ring_row(src_kind == IQ_CLOSE ? head_next_row[8:1] : src_next_row[8:1],
                               ctx_lap, ctx_offset0, ctx_offset1, ctx_offset2);
  assign head_next_row = ctx_head[13:5] + 9'd1;
  assign diff_near = diff[31:12] == 20'h00000 || diff[31:12] == 20'hfffff;

  // head advance in this cycle, applied when the beat is judged
  always_comb begin
    advance = '0;
    if (drain_valid && drain_ctx == src_ctx) begin
      advance = drain_count;
    end else if (bypass_valid && bypass_ctx == src_ctx) begin
      advance = bypass_count;
    end
  end

  // beat data rotated into row byte positions
  logic [2*BEAT_BITS-1:0] rotate_wide;
  logic [BEAT_BITS-1:0]   rotated;

  assign rotate_wide = {look_data, look_data} << (8 * look_seq[4:0]);
  assign rotated = rotate_wide[2*BEAT_BITS-1:BEAT_BITS];

  // table entries of the judged beat's context
  logic        ctx_live;
  logic        ctx_closing;
  logic [3:0]  ctx_alloc;

  always_comb begin
    ctx_live = 1'b0;
    ctx_closing = 1'b0;
    ctx_alloc = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx == CTX_BITS'(c)) begin
        ctx_live = table_live[c];
        ctx_closing = table_closing[c];
        ctx_alloc = table_alloc[4*c +: 4];
      end
    end
  end

  // judgement
  logic        judge;
  logic        take;
  logic        hold;
  logic [12:0] distance_now;
  logic [6:0]  head_sum;
  logic        row_step;
  logic [4:0]  head_low_now;
  logic [8:0]  delta_now [2];
  logic [5:0]  below;
  logic [6:0]  keep_start;
  logic [6:0]  keep_end;
  logic        any_kept;
  logic [1:0]  kept;
  logic [5:0]  half_bytes [2];
  logic [1:0]  in_window;
  logic [1:0]  drop_beyond;
  logic [1:0]  wait_beyond;
  logic [1:0]  half_empty;
  logic [1:0]  half_state_empty;
  logic        stale;
  logic        is_data;
  logic        needs_queue;
  logic        close_now;
  logic        queue_ok;
  logic        in_order;
  logic        credit_wait;
  logic        bypass;
  logic        window;
  logic [63:0] range_mask;
  logic [31:0] below_mask;
  logic [63:0] below_wide;
  logic [5:0]  beyond_bytes;
  logic [1:0]  half_state [2];
  logic        head_bank;

  // walk of complete rows from the head
  logic                walk_active;
  logic                walk_done;
  logic [6:0]          walk_count;
  logic                walk_bank;
  logic [ROW_BITS-1:0] walk_row;
  logic [ROW_BITS-1:0] walk_base;
  logic [ROW_BITS-1:0] walk_last;
  logic                walk_complete;
  logic                walk_step;
  logic                walk_start;
  logic                walk_pass;

  assign judge = trim_valid && !refresh;
  assign head_bank = seq[5];

  logic [1:0] bank_state [2];
  logic [1:0] bank_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_state[b] = row_state[2 * (b * BANK_ROWS + int'(bank_row[b])) +: 2];
      bank_busy[b] = merge_write[b] && merge_row[ROW_BITS*b +: ROW_BITS] == bank_row[b];
    end
    for (int h = 0; h < 2; h++) begin
      half_state[h] = bank_state[head_bank ^ h[0]];
      half_state_empty[h] = half_state[h] == ROW_EMPTY;
      half_empty[h] = half_state_empty[h] && !bank_busy[head_bank ^ h[0]];
    end
  end

  always_comb begin
    distance_now = distance - {7'd0, correction};
    head_sum = {2'd0, head_low} + {1'b0, correction};
    row_step = head_sum[5];
    head_low_now = head_sum[4:0];
    delta_now[0] = row_delta - {8'd0, row_step};
    delta_now[1] = delta_now[0] + 9'd1;

    // bytes below the next expected byte
    if (!near) begin
      below = far_above ? 6'd0 : len;
    end else if (distance_now[12]) begin
      below = (-distance_now >= {7'd0, len}) ? len : 6'(-distance_now);
    end else begin
      below = 6'd0;
    end
    keep_start = {1'b0, seq[4:0]} + {1'b0, below};
    keep_end = {1'b0, seq[4:0]} + {1'b0, len};
    any_kept = below < len;
    kept[0] = any_kept && keep_start < 7'd32;
    kept[1] = any_kept && keep_end > 7'd32;
    half_bytes[0] = kept[0] ? 6'((keep_end < 7'd32 ? keep_end : 7'd32) - keep_start) : 6'd0;
    half_bytes[1] = kept[1] ? 6'(keep_end - (keep_start > 7'd32 ? keep_start : 7'd32)) : 6'd0;

    // window limit, with rows still held by the contiguous run waited for
    for (int h = 0; h < 2; h++) begin
      in_window[h] = near && !far_above && $signed(delta_now[h]) < $signed(9'(WINDOW_ROWS));
      drop_beyond[h] = kept[h] && !in_window[h]
                       && (far_above || (walk_done && $signed(delta_now[h]) >= $signed({2'd0, walk_count} + 9'(WINDOW_ROWS))));
      wait_beyond[h] = kept[h] && !in_window[h] && !drop_beyond[h];
    end
    beyond_bytes = (drop_beyond[0] ? half_bytes[0] : 6'd0) + (drop_beyond[1] ? half_bytes[1] : 6'd0);

    is_data = kind == IQ_DATA;
    stale = is_data && !(ctx_live && ctx_alloc == alloc);
    hold = judge && is_data && !stale && |wait_beyond;

    // straight to the in-order queue, through the feed's parking register when its port is taken; a
    // direct close also waits out a drain entry in the feed, so that it stays behind the drained bytes
    queue_ok = queue_credit && !queue_draining;
    in_order = judge && is_data && !stale && !hold && near && (distance_now[12] || distance_now == 13'd0)
               && any_kept && (!kept[0] || half_empty[0]) && (!kept[1] || half_empty[1]);
    // an in-order beat waits here for a queue credit rather than go to the window, because its flow's
    // later bytes and close would then wait for the drain, which gets few queue slots under load
    // while the drain delivers a closing context, in-order beats of open flows go to the window, so that
    // the walker serves the flow whose end frees a context
    credit_wait = in_order && !queue_credit && !drain_closing;
    bypass = in_order && queue_credit && !drain_closing;
    window = judge && is_data && !stale && !hold && (!in_order || drain_closing) && |(kept & in_window);
    // an open takes no queue entry and passes beside the port
    needs_queue = kind == IQ_NOCTX;

    // a close with nothing left in the window goes straight to the queue
    close_now = judge && kind == IQ_CLOSE && ctx_closing && half_empty[row_step]
                && !(merge_busy && merge_busy_ctx == ctx) && queue_ok;
    take = judge && !hold && !credit_wait && !(needs_queue && !queue_credit);

    range_mask = below_bits(keep_end[5:0]) & ~below_bits(keep_start[5:0]);
    below_wide = below_bits({1'b0, head_low_now});
    below_mask = below_wide[31:0];
  end

  // stage load
  logic load;
  logic refresh_next;

  assign load = look_valid && !refresh && (!trim_valid || take);
  assign look_take = load;
  assign refresh_next = hold;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trim_valid <= 1'b0;
      refresh <= 1'b0;
    end else begin
      refresh <= refresh_next;
      if (load) begin
        trim_valid <= 1'b1;
      end else if (take) begin
        trim_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load || refresh) begin
      near <= diff_near;
      far_above <= !diff_near && !diff[31];
      distance <= diff[12:0];
      row_delta <= src_seq[13:5] - ctx_head[13:5];
      for (int b = 0; b < 2; b++) begin
        if ((b == 1) == row_bank) begin
          bank_row[b] <= first_row;
        end else begin
          bank_row[b] <= second_row;
        end
      end
      correction <= advance;
      head_low <= ctx_head[4:0];
    end
    if (load) begin
      kind <= look_kind;
      ctx <= look_ctx;
      alloc <= look_alloc;
      handle <= look_handle;
      seq <= look_kind == IQ_CLOSE ? ctx_head : look_seq;
      seq_end <= look_end;
      len <= look_len;
      first <= look_first;
      last <= look_last;
      data <= rotated;
    end
  end

  // walk of complete rows, started when a beat waits beyond the window
  assign walk_complete = row_state[2 * ({walk_bank, walk_row}) +: 2] == ROW_COMPLETE;
  assign walk_step = walk_active && !walk_done && walk_complete && walk_count != 7'(WINDOW_ROWS);
  assign walk_start = refresh && !walk_active && !(drain_valid && drain_ctx == ctx);
  assign walk_pass = walk_active && drain_valid && drain_pass && drain_ctx == ctx;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_active <= 1'b0;
      walk_done <= 1'b0;
      walk_count <= '0;
    end else if (load || take) begin
      walk_active <= 1'b0;
      walk_done <= 1'b0;
      walk_count <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_done <= 1'b0;
      walk_count <= '0;
    end else if (walk_active) begin
      if (!walk_step) begin
        walk_done <= 1'b1;
      end
      if (walk_step && !walk_pass) begin
        walk_count <= walk_count + 7'd1;
      end else if (!walk_step && walk_pass && walk_count != 7'd0) begin
        walk_count <= walk_count - 7'd1;
      end
    end
  end

  // the head row passed by the drain moves the walk when nothing is counted yet
  always_ff @(posedge core_clk) begin
    if (walk_start) begin
      walk_bank <= ctx_head[5];
      walk_row <= ROW_BITS'(ctx_head[13:6] + ctx_offset0);
      walk_base <= ROW_BITS'(ctx * R);
      walk_last <= ROW_BITS'(ctx * R + R - 1);
    end else if (walk_step || (walk_pass && walk_count == 7'd0)) begin
      walk_bank <= !walk_bank;
      if (walk_bank) begin
        walk_row <= walk_row == walk_last ? walk_base : walk_row + ROW_BITS'(1);
      end
    end
  end

  // in-order queue request
  assign queue_valid = bypass || (take && needs_queue) || close_now;
  assign queue_open = take && kind == IQ_OPEN;
  assign close_sent = close_now;
  assign close_sent_ctx = ctx;
  // the drain leaves the port free in the cycle after one in which the trimmer may park an entry, and a
  // beat whose rows hold bytes goes to the window and leaves the port to the drain
  logic spans;
  logic potential_head;
  logic potential_below;

  assign spans = {1'b0, seq[4:0]} + {1'b0, len} > 7'd32;
  assign potential_head = distance_now == 13'd0 && half_state_empty[0] && (!spans || half_state_empty[1]);
  assign potential_below = distance_now[12] && (half_state_empty[0] || half_state_empty[1]);
  assign queue_potential = judge
                           && (needs_queue || (kind == IQ_CLOSE && half_state_empty[row_step])
                               || (is_data && !drain_closing && (potential_head || potential_below)));
  assign queue_wait = queue_potential && queue_busy;
  assign queue_kind = bypass ? IQ_DATA : kind;
  assign queue_ctx = ctx;
  assign queue_handle = handle;
  assign queue_count = len - below;
  assign queue_shift = keep_start[4:0];
  assign queue_data = data;

  assign bypass_valid = bypass;
  assign bypass_ctx = ctx;
  assign bypass_head = seq_end;
  assign bypass_count = len - below;

  // beat toward the merge, by bank
  always_comb begin
    logic [31:0] half_mask [2];
    logic [31:0] half_below [2];
    for (int h = 0; h < 2; h++) begin
      half_mask[h] = (window && kept[h] && in_window[h]) ? range_mask[32*h +: 32] : 32'd0;
      half_below[h] = (delta_now[h] == 9'd0) ? below_mask : 32'd0;
    end
    merge_load = take;
    merge_window = window;
    merge_ctx = ctx;
    merge_first = first;
    merge_last = last;
    merge_data = data;
    merge_start = seq[5:0];
    for (int b = 0; b < 2; b++) begin
      int h;
      h = (b == 1) ^ head_bank ? 1 : 0;
      merge_rows[ROW_BITS*b +: ROW_BITS] = bank_row[b];
      merge_mask[32*b +: 32] = half_mask[h];
      merge_below[32*b +: 32] = half_below[h];
      merge_empty[b] = half_state_empty[h];
    end
  end

  // valid map read, only for rows that hold bytes
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      int h;
      h = (b == 1) ^ head_bank ? 1 : 0;
      vmap_read[b] = judge && is_data && !half_state_empty[h];
      vmap_read_word[6*b +: 6] = bank_row[b][ROW_BITS-1:1];
    end
  end

  // occupancy seen by the drain
  assign trim_block = judge && is_data;
  assign trim_ctx = ctx;
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      trim_row[ROW_BITS*b +: ROW_BITS] = bank_row[b];
    end
  end
  assign stage_valid = trim_valid;
  assign stage_ctx = ctx;

  // events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_stale <= 1'b0;
      ev_bytes_below <= '0;
      ev_bytes_beyond <= '0;
    end else begin
      ev_stale <= take && stale;
      ev_bytes_below <= (take && is_data && !stale) ? below : 6'd0;
      ev_bytes_beyond <= (take && is_data && !stale) ? beyond_bytes : 6'd0;
    end
  end

endmodule
