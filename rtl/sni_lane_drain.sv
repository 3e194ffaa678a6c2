module sni_lane_drain
  import sni_pkg::*;
  import sni_lane_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         test_hold,

  // context table
  input  logic [CONTEXTS*32-1:0]       table_head,
  input  logic [CONTEXTS*8-1:0]        table_offset0,
  input  logic [CONTEXTS-1:0]          table_closing,
  input  logic [CONTEXTS-1:0]          table_timeout,
  input  logic                         alloc_valid,
  input  logic [CTX_BITS-1:0]          alloc_ctx,
  input  logic                         bypass_valid,
  input  logic [CTX_BITS-1:0]          bypass_ctx,

  // row states and work from the merge
  input  logic [4*BANK_ROWS-1:0]       row_state,
  input  logic                         work_valid,
  input  logic [CTX_BITS-1:0]          work_ctx,

  // beats in flight
  input  logic                         look_valid,
  input  logic [CTX_BITS-1:0]          look_ctx,
  input  logic                         trim_valid,
  input  logic [CTX_BITS-1:0]          trim_ctx,
  input  logic                         trim_block,
  input  logic [2*ROW_BITS-1:0]        trim_row,
  input  logic [1:0]                   merge_write,
  input  logic [2*ROW_BITS-1:0]        merge_row,
  input  logic                         merge_busy,
  input  logic [CTX_BITS-1:0]          merge_busy_ctx,

  // shared ports
  input  logic [1:0]                   read_busy,
  input  logic [1:0]                   trim_vmap_read,
  input  logic                         credit_one,
  input  logic                         credit_spare,
  input  logic                         queue_potential,
  input  logic                         queue_wait,
  input  logic [127:0]                 vmap_rdata,

  // head advance
  output logic                         drain_valid,
  output logic [CTX_BITS-1:0]          drain_ctx,
  output logic [31:0]                  drain_head,
  output logic                         drain_wrap,
  output logic [5:0]                   drain_count,
  output logic                         drain_pass,

  // row state clear and reads
  output logic                         drain_clear,
  output logic                         drain_clear_bank,
  output logic [ROW_BITS-1:0]          drain_clear_row,
  output logic [1:0]                   drain_data_read,
  output logic [2*ROW_BITS-1:0]        drain_data_row,
  output logic [1:0]                   drain_vmap_read,
  output logic [11:0]                  drain_vmap_word,

  // entry toward the in-order queue, a cycle after the read
  output logic                         queue_claim,
  output logic                         entry_valid,
  output logic [2:0]                   entry_kind,
  output logic [CTX_BITS-1:0]          entry_ctx,
  output logic [5:0]                   entry_count,
  output logic [4:0]                   entry_shift,
  output logic                         entry_bank,

  // end of flow
  output logic                         close_sent,
  output logic [CTX_BITS-1:0]          close_sent_ctx,
  output logic                         closing_current
);

  localparam int R = ROWS_PER_CTX;
  localparam logic [1:0] PH_EVAL = 2'd0;
  localparam logic [1:0] PH_WAIT = 2'd1;
  localparam logic [1:0] PH_RUN = 2'd2;
  localparam logic [1:0] AH_NONE = 2'd0;
  localparam logic [1:0] AH_SENT = 2'd1;
  localparam logic [1:0] AH_HELD = 2'd2;

  // first byte not held in a valid word, and whether a held byte lies above that gap
  function automatic logic [5:0] first_gap(input logic [31:0] word);
    logic [5:0] found;
    found = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!word[i]) begin
        found = 6'(i);
      end
    end
    return found;
  endfunction

  function automatic logic held_above_gap(input logic [31:0] word);
    return |(word[31:1] & ~word[30:0]);
  endfunction

  // work hints
  logic [CONTEXTS-1:0] work;
  logic [CONTEXTS-1:0] want;

  // current context
  logic                cur_valid;
  logic [1:0]          phase;
  logic [CTX_BITS-1:0] cur_ctx;
  logic [31:0]         cur_head;
  logic                cur_bank;
  logic [ROW_BITS-1:0] cur_row;
  logic [ROW_BITS-1:0] cur_base;
  logic [ROW_BITS-1:0] cur_last;
  logic [5:0]          run_end;
  logic                run_last;
  logic                touched;
  logic [CTX_BITS-1:0] last_pick;

  // prefetched context, waiting to become current
  logic                next_valid;
  logic [CTX_BITS-1:0] next_ctx;
  logic [31:0]         next_head;
  logic                next_bank;
  logic [ROW_BITS-1:0] next_row;
  logic [ROW_BITS-1:0] next_base;
  logic [ROW_BITS-1:0] next_last;

  // context picked in the previous cycle, loaded from the table in this one
  logic                load_valid;
  logic [CTX_BITS-1:0] load_ctx;

  // choice of the next context
  logic                pick_valid;
  logic [CTX_BITS-1:0] pick_ctx;

  // contexts already loaded or loading are not picked again
  logic [CONTEXTS-1:0] taken;

  // order of closes, older[i][j] set when context i closed before context j
  logic [CONTEXTS-1:0] closing_seen;
  logic [CONTEXTS-1:0] closed_now;
  logic [CONTEXTS-1:0] older [CONTEXTS];

  assign closed_now = table_closing & ~closing_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      closing_seen <= '0;
    end else begin
      closing_seen <= table_closing;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (closed_now[j] && !closed_now[i]) begin
          older[i][j] <= 1'b1;
        end else if (closed_now[i] && !closed_now[j]) begin
          older[i][j] <= 1'b0;
        end else if (closed_now[i] && closed_now[j]) begin
          older[i][j] <= i < j;
        end
      end
    end
  end

  // a closing context goes first, oldest close first, because only its release frees a context;
  // open contexts with work follow round robin
  logic [CONTEXTS-1:0] want_close;
  logic [CONTEXTS-1:0] oldest;
  logic                close_valid;
  logic [CTX_BITS-1:0] close_ctx;
  logic                work_valid_any;
  logic [CTX_BITS-1:0] work_pick;

  always_comb begin
    logic                above_valid;
    logic [CTX_BITS-1:0] above_ctx;
    for (int c = 0; c < CONTEXTS; c++) begin
      taken[c] = (cur_valid && cur_ctx == CTX_BITS'(c)) || (next_valid && next_ctx == CTX_BITS'(c))
                 || (load_valid && load_ctx == CTX_BITS'(c));
    end
    want = work & ~table_closing & ~taken;
    want_close = table_closing & ~taken;
    for (int c = 0; c < CONTEXTS; c++) begin
      oldest[c] = want_close[c];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (want_close[j] && older[j][c]) begin
          oldest[c] = 1'b0;
        end
      end
    end
    close_valid = 1'b0;
    close_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (oldest[c]) begin
        close_valid = 1'b1;
        close_ctx = CTX_BITS'(c);
      end
    end
    work_valid_any = 1'b0;
    work_pick = '0;
    above_valid = 1'b0;
    above_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (want[c]) begin
        work_valid_any = 1'b1;
        work_pick = CTX_BITS'(c);
      end
      if (want[c] && CTX_BITS'(c) > last_pick) begin
        above_valid = 1'b1;
        above_ctx = CTX_BITS'(c);
      end
    end
    if (above_valid) begin
      work_pick = above_ctx;
    end
    pick_valid = close_valid || work_valid_any;
    pick_ctx = close_valid ? close_ctx : work_pick;
  end

  // head row
  logic [1:0]  head_state;
  logic [1:0]  follow_state;
  logic        blocked;
  logic        follow_blocked;
  logic        span_ok;
  logic        credit_ok;
  logic        port_ok;
  logic        closing;
  logic        quiet;
  logic [ROW_BITS-1:0] follow_row;
  logic [ROW_BITS-1:0] row_after;
  logic [1:0]          far_state;

  // head row, the row after it in the other bank and the row after that in the head's bank
  logic [1:0] state_here [2];
  logic [1:0] state_after [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_here[b] = row_state[2 * (b * BANK_ROWS + int'(cur_row)) +: 2];
      state_after[b] = row_state[2 * (b * BANK_ROWS + int'(row_after)) +: 2];
    end
  end

  assign head_state = state_here[cur_bank];
  assign follow_state = cur_bank ? state_after[0] : state_here[1];
  assign far_state = state_after[cur_bank];
  assign blocked = (trim_block && trim_row[ROW_BITS*cur_bank +: ROW_BITS] == cur_row)
                   || (merge_write[cur_bank] && merge_row[ROW_BITS*cur_bank +: ROW_BITS] == cur_row);
  assign follow_blocked = (trim_block && trim_row[ROW_BITS*(!cur_bank) +: ROW_BITS] == follow_row)
                        || (merge_write[!cur_bank] && merge_row[ROW_BITS*(!cur_bank) +: ROW_BITS] == follow_row);
  // two credits stay with the trimmer, so that in-order beats pass it at full rate across a walker stall
  assign credit_ok = credit_spare && !queue_wait;
  assign port_ok = !read_busy[cur_bank];
  // table entries of the current context
  logic        cur_timeout;

  always_comb begin
    closing = 1'b0;
    cur_timeout = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (cur_ctx == CTX_BITS'(c)) begin
        closing = table_closing[c];
        cur_timeout = table_timeout[c];
      end
    end
  end
  assign closing_current = cur_valid && closing;
  assign quiet = !(look_valid && look_ctx == cur_ctx) && !(trim_valid && trim_ctx == cur_ctx)
                 && !(merge_busy && merge_busy_ctx == cur_ctx);
  assign row_after = cur_row == cur_last ? cur_base : cur_row + ROW_BITS'(1);
  assign follow_row = cur_bank ? row_after : cur_row;

  // an unaligned head takes the rest of its row and the start of the next in one entry
  assign span_ok = cur_head[4:0] != 5'd0 && follow_state == ROW_COMPLETE && !follow_blocked && !read_busy[!cur_bank];

  // run of held bytes from the head in a partial row, bytes below the head counted as held
  logic [31:0] run_word;
  logic [31:0] head_below;

  always_comb begin
    logic [31:0] wider;
    head_below = '0;
    head_below[0] = cur_head[0];
    for (int k = 1; k < 5; k++) begin
      wider = '0;
      for (int i = 0; i < (1 << k); i++) begin
        wider[i] = cur_head[k] | head_below[i];
        wider[i + (1 << k)] = cur_head[k] & head_below[i];
      end
      head_below = wider;
    end
  end
  logic [5:0]  run_found;
  logic        run_alone;

  // the run holds every byte of the row when no held byte lies above a gap
  always_comb begin
    logic [31:0] stored;
    stored = cur_row[0] ? vmap_rdata[64*cur_bank + 32 +: 32] : vmap_rdata[64*cur_bank +: 32];
    run_word = stored | head_below;
    run_found = first_gap(run_word);
    run_alone = !held_above_gap(run_word);
  end

  // read ahead: while complete rows are delivered, the valid word of the first partial row within
  // the next two rows is read on a free port, so that the head enters that row ready to deliver
  logic [1:0]          ahead_phase;
  logic                ahead_bank;
  logic [ROW_BITS-1:0] ahead_row;
  logic [5:0]          ahead_end;
  logic                ahead_alone;
  logic                ahead_touched;
  logic                target_follow;
  logic                target_far;
  logic                target_bank;
  logic [ROW_BITS-1:0] target_row;
  logic                target_blocked;
  logic                ahead_blocked;
  logic                ahead_read;
  logic [5:0]          ahead_found;
  logic                ahead_found_alone;

  assign target_follow = follow_state == ROW_PARTIAL;
  assign target_far = follow_state == ROW_COMPLETE && far_state == ROW_PARTIAL;
  assign target_bank = target_follow ? !cur_bank : cur_bank;
  assign target_row = target_follow ? follow_row : row_after;
  logic far_blocked;

  assign far_blocked = (trim_block && trim_row[ROW_BITS*cur_bank +: ROW_BITS] == row_after)
                       || (merge_write[cur_bank] && merge_row[ROW_BITS*cur_bank +: ROW_BITS] == row_after);
  assign target_blocked = target_follow ? follow_blocked : far_blocked;

  // the row already read ahead, compared with both candidates in parallel
  logic ahead_on_follow;
  logic ahead_on_far;

  assign ahead_on_follow = ahead_phase != AH_NONE && ahead_bank == !cur_bank && ahead_row == follow_row;
  assign ahead_on_far = ahead_phase != AH_NONE && ahead_bank == cur_bank && ahead_row == row_after;
  assign ahead_blocked = (trim_block && trim_row[ROW_BITS*ahead_bank +: ROW_BITS] == ahead_row)
                         || (merge_write[ahead_bank] && merge_row[ROW_BITS*ahead_bank +: ROW_BITS] == ahead_row);

  always_comb begin
    logic [31:0] stored;
    stored = ahead_row[0] ? vmap_rdata[64*ahead_bank + 32 +: 32] : vmap_rdata[64*ahead_bank +: 32];
    ahead_found = first_gap(stored);
    ahead_found_alone = !held_above_gap(stored);
  end

  // actions
  logic deliver_full;
  logic deliver_span;
  logic deliver_part;
  logic read_valid;
  logic send_close;
  logic close_with;
  logic release_ctx;
  logic run_ready;
  logic cur_lost;

  always_comb begin
    deliver_full = 1'b0;
    deliver_span = 1'b0;
    deliver_part = 1'b0;
    read_valid = 1'b0;
    send_close = 1'b0;
    release_ctx = 1'b0;
    run_ready = run_end > {1'b0, cur_head[4:0]};
    cur_lost = (alloc_valid && alloc_ctx == cur_ctx) || (bypass_valid && bypass_ctx == cur_ctx);
    if (cur_valid && !cur_lost && !test_hold) begin
      case (phase)
        PH_EVAL: begin
          if (head_state == ROW_COMPLETE) begin
            deliver_full = !blocked && port_ok && credit_ok;
            deliver_span = !blocked && port_ok && credit_ok && span_ok;
          end else if (head_state == ROW_PARTIAL) begin
            read_valid = !blocked && !trim_vmap_read[cur_bank];
          end else if (closing) begin
            // a beat of this context may stand behind a beat that waits for the drain at the trimmer, so
            // the context is let go and picked again while it stays closing
            send_close = quiet && credit_ok;
            release_ctx = !quiet;
          end else begin
            release_ctx = 1'b1;
          end
        end
        PH_RUN: begin
          if (run_ready) begin
            deliver_part = !blocked && port_ok && credit_ok;
          end else if (closing) begin
            send_close = quiet && credit_ok;
            release_ctx = !quiet;
          end else begin
            release_ctx = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign ahead_read = cur_valid && !cur_lost && !test_hold && phase == PH_EVAL && head_state == ROW_COMPLETE
                      && (target_follow || target_far) && !target_blocked && !trim_vmap_read[target_bank]
                      && !(target_follow ? ahead_on_follow : ahead_on_far);

  // head advance
  logic        fire;
  logic        pass;
  logic [31:0] row_start_next;

  assign fire = deliver_full || deliver_part;
  assign pass = deliver_full || (deliver_part && run_end == 6'd32);

  // the close of a quiet closing context leaves with the entry after which nothing is held at the head
  assign close_with = closing && quiet
                      && ((deliver_full && !deliver_span && follow_state == ROW_EMPTY)
                          || (deliver_part && (pass ? follow_state == ROW_EMPTY : !touched)));
  assign row_start_next = {cur_head[31:5] + 27'd1, 5'd0};

  assign drain_valid = fire;
  assign drain_ctx = cur_ctx;
  assign drain_head = deliver_span ? {cur_head[31:5] + 27'd1, cur_head[4:0]} : pass ? row_start_next : {cur_head[31:5], run_end[4:0]};
  assign drain_count = deliver_span ? 6'd32 : pass ? 6'd32 - {1'b0, cur_head[4:0]} : run_end - {1'b0, cur_head[4:0]};
  assign drain_pass = pass;
  assign drain_wrap = pass && cur_bank && cur_row == cur_last;

  assign drain_clear = pass || (deliver_part && run_last && !touched);
  assign drain_clear_bank = cur_bank;
  assign drain_clear_row = cur_row;
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_data_read[b] = (fire && cur_bank == b[0]) || (deliver_span && cur_bank != b[0]);
      drain_data_row[ROW_BITS*b +: ROW_BITS] = cur_bank == b[0] ? cur_row : follow_row;
    end
  end
  // each bank has one candidate row besides the head row, so the word address waits only on the head
  // row's state
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_vmap_read[b] = (read_valid && cur_bank == b[0]) || (ahead_read && target_bank == b[0]);
      if (cur_bank == b[0]) begin
        drain_vmap_word[6*b +: 6] = head_state == ROW_PARTIAL ? cur_row[ROW_BITS-1:1] : row_after[ROW_BITS-1:1];
      end else begin
        drain_vmap_word[6*b +: 6] = follow_row[ROW_BITS-1:1];
      end
    end
  end


  assign queue_claim = fire || send_close;
  assign close_sent = send_close || close_with;
  assign close_sent_ctx = cur_ctx;

  // a picked context is loaded in the next cycle and then waits as the next context, so that it
  // becomes current in the cycle after the current one leaves
  logic                picking;
  logic                load_lost;
  logic                load_move;
  logic [31:0]         load_head;
  logic [7:0]          load_offset;

  always_comb begin
    load_head = '0;
    load_offset = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (load_ctx == CTX_BITS'(c)) begin
        load_head = table_head[32*c +: 32];
        load_offset = table_offset0[8*c +: 8];
      end
    end
  end

  // next context, dropped while its head row is empty and it has no close to send
  logic       next_lost;
  logic       next_closing;
  logic [1:0] next_state;
  logic       next_drop;
  logic       next_ready;

  always_comb begin
    next_closing = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (next_ctx == CTX_BITS'(c)) begin
        next_closing = table_closing[c];
      end
    end
  end

  assign next_state = row_state[2 * {next_bank, next_row} +: 2];
  assign next_lost = (alloc_valid && alloc_ctx == next_ctx) || (bypass_valid && bypass_ctx == next_ctx);
  assign next_drop = next_state == ROW_EMPTY && !next_closing;
  assign next_ready = next_valid && !next_lost && !next_drop;
  assign load_lost = (alloc_valid && alloc_ctx == load_ctx) || (bypass_valid && bypass_ctx == load_ctx);

  // current context leaves
  logic leave;
  logic promote;

  always_comb begin
    leave = !cur_valid || cur_lost;
    if (cur_valid && !cur_lost) begin
      case (phase)
        PH_EVAL: begin
          leave = !read_valid && (send_close || close_with || release_ctx);
        end
        PH_WAIT: begin
          leave = 1'b0;
        end
        default: begin
          leave = close_with || (!(pass || (deliver_part && closing)) && (deliver_part || send_close || release_ctx));
        end
      endcase
    end
  end

  assign promote = leave && next_ready;

  // the head entering the row that was read ahead, at its start
  logic landing;
  logic ahead_match;
  logic ahead_hit;
  logic ahead_into;

  assign landing = pass && !deliver_span && !leave;
  assign ahead_match = ahead_on_follow;
  assign ahead_hit = landing && ahead_match;
  assign ahead_into = landing && ahead_read && target_follow;

  assign load_move = load_valid && (!next_valid || next_drop || promote);
  assign picking = !load_valid || load_move;

  // current context and phase
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_valid <= 1'b0;
      phase <= PH_EVAL;
    end else if (leave) begin
      cur_valid <= next_ready;
      phase <= PH_EVAL;
    end else begin
      case (phase)
        PH_EVAL: begin
          if (read_valid || ahead_into) begin
            phase <= PH_WAIT;
          end else if (ahead_hit) begin
            phase <= PH_RUN;
          end
        end
        PH_WAIT: begin
          phase <= PH_RUN;
        end
        default: begin
          // a closing context stays, so that its close follows the partial run at once
          if (ahead_hit) begin
            phase <= PH_RUN;
          end else if (pass || (deliver_part && closing)) begin
            phase <= PH_EVAL;
          end
        end
      endcase
    end
  end

  // prefetch stages
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
      next_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      if (picking) begin
        load_valid <= pick_valid;
      end
      if (picking && !close_valid && work_valid_any) begin
        last_pick <= pick_ctx;
      end
      if (load_move) begin
        next_valid <= !load_lost;
      end else if (promote || next_lost || next_drop) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (picking) begin
      load_ctx <= pick_ctx;
    end
    if (load_move) begin
      next_ctx <= load_ctx;
      next_head <= load_head;
      next_bank <= load_head[5];
      next_row <= ROW_BITS'(load_head[13:6] + load_offset);
      next_base <= ROW_BITS'(load_ctx * R);
      next_last <= ROW_BITS'(load_ctx * R + R - 1);
    end
    if (promote) begin
      cur_ctx <= next_ctx;
      cur_head <= next_head;
      cur_bank <= next_bank;
      cur_row <= next_row;
      cur_base <= next_base;
      cur_last <= next_last;
    end else if (fire) begin
      cur_head <= drain_head;
      if (pass) begin
        cur_bank <= !cur_bank;
        cur_row <= follow_row;
      end
    end
    if (phase == PH_WAIT) begin
      run_end <= run_found;
      run_last <= run_alone;
    end else if (ahead_hit) begin
      run_end <= ahead_phase == AH_SENT ? ahead_found : ahead_end;
      run_last <= ahead_phase == AH_SENT ? ahead_found_alone : ahead_alone;
    end
  end

  // a beat that may write the head row after its valid word was read keeps the row from emptying
  always_ff @(posedge core_clk) begin
    if (read_valid || ahead_into) begin
      touched <= 1'b0;
    end else if (ahead_hit) begin
      touched <= ahead_touched || ahead_blocked;
    end else if (blocked) begin
      touched <= 1'b1;
    end
  end

  // read-ahead state, dropped when the head passes its row or the context leaves
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ahead_phase <= AH_NONE;
    end else if (leave || !cur_valid || cur_lost) begin
      ahead_phase <= AH_NONE;
    end else if (ahead_read && !ahead_into) begin
      ahead_phase <= AH_SENT;
    end else if (ahead_into || (pass && ahead_match)) begin
      ahead_phase <= AH_NONE;
    end else if (ahead_phase == AH_SENT) begin
      ahead_phase <= AH_HELD;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ahead_read) begin
      ahead_bank <= target_bank;
      ahead_row <= target_row;
      ahead_touched <= 1'b0;
    end else if (ahead_blocked) begin
      ahead_touched <= 1'b1;
    end
    if (ahead_phase == AH_SENT) begin
      ahead_end <= ahead_found;
      ahead_alone <= ahead_found_alone;
    end
  end

  // work hints, consumed when a context is picked
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!core_rst_n) begin
        work[c] <= 1'b0;
      end else if ((work_valid && work_ctx == CTX_BITS'(c)) || (bypass_valid && bypass_ctx == CTX_BITS'(c))) begin
        work[c] <= 1'b1;
      end else if (alloc_valid && alloc_ctx == CTX_BITS'(c)) begin
        work[c] <= 1'b0;
      end else if (picking && pick_valid && pick_ctx == CTX_BITS'(c)) begin
        work[c] <= 1'b0;
      end
    end
  end

  // entry stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= fire || send_close;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_close) begin
      entry_kind <= cur_timeout ? IQ_TIMEOUT : IQ_CLOSE;
    end else if (close_with) begin
      entry_kind <= cur_timeout ? IQ_DATA_TIMEOUT : IQ_DATA_CLOSE;
    end else begin
      entry_kind <= IQ_DATA;
    end
    entry_ctx <= cur_ctx;
    entry_count <= drain_count;
    entry_shift <= cur_head[4:0];
    entry_bank <= cur_bank;
  end

endmodule
