module sni_name_store (
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        scan_en,
  input  logic [sni_pkg::LANES-1:0]                   res_valid,
  input  logic [sni_pkg::LANES-1:0]                   res_seq,
  input  logic [sni_pkg::LANES-1:0]                   res_record,
  input  logic [sni_pkg::LANES*4-1:0]                 res_ctx,
  input  logic [sni_pkg::LANES-1:0]                   res_slot,
  input  logic [sni_pkg::LANES*sni_pkg::BEAT_BITS-1:0] res_data,
  input  logic [sni_pkg::LANES*32-1:0]                res_meta,
  output logic [sni_pkg::LANES-1:0]                   res_grant,
  output logic [sni_pkg::LANES-1:0]                   slot_free,
  output logic [sni_pkg::LANES*4-1:0]                 slot_free_ctx,
  output logic                                        store_ce,
  output logic                                        store_we,
  output logic [5:0]                                  store_addr,
  output logic [sni_pkg::BEAT_BITS-1:0]               store_wdata,
  input  logic [sni_pkg::BEAT_BITS-1:0]               store_rdata,
  output logic                                        record_valid,
  output logic [15:0]                                 record_handle,
  output logic [7:0]                                  record_status,
  output logic [7:0]                                  record_length,
  output logic [1:0]                                  record_lane,
  output logic                                        arrive_valid,
  output logic [63:0]                                 arrive_header,
  output logic                                        word_valid,
  output logic [sni_pkg::BEAT_BITS-1:0]               word_data,
  input  logic                                        word_pop,
  input  logic                                        record_done,
  output logic                                        ev_name_trunc
);

  import sni_pkg::*;

  localparam int CONTEXTS = sni_lane_pkg::CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int WORD_BITS = $clog2(NAME_WORDS);
  localparam int OWNED_WORDS = LANES * CONTEXTS;
  localparam int POOL_WORDS = NAME_WORDS - OWNED_WORDS;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = 2;

  // result bus register
  logic [LANES-1:0]     bus_valid;
  logic [LANES-1:0]     bus_seq;
  logic [LANES-1:0]     bus_record;
  logic [3:0]           bus_ctx [LANES];
  logic [LANES-1:0]     bus_slot;
  logic [BEAT_BITS-1:0] bus_data [LANES];
  logic [31:0]          bus_meta [LANES];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= res_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_bus
    logic gclk_bus;

    sni_clock_gate u_bus_gate (
      .clk(core_clk),
      .en(res_valid[l]),
      .test_en(scan_en),
      .gclk(gclk_bus)
    );

    logic                 seq_q;
    logic                 record_q;
    logic [3:0]           ctx_q;
    logic                 slot_q;
    logic [BEAT_BITS-1:0] data_q;
    logic [31:0]          meta_q;

    always_ff @(posedge gclk_bus) begin
      seq_q <= res_seq[l];
      record_q <= res_record[l];
      ctx_q <= res_ctx[4*l +: 4];
      slot_q <= res_slot[l];
      data_q <= res_data[BEAT_BITS*l +: BEAT_BITS];
      meta_q <= res_meta[32*l +: 32];
    end

    assign bus_seq[l] = seq_q;
    assign bus_record[l] = record_q;
    assign bus_ctx[l] = ctx_q;
    assign bus_slot[l] = slot_q;
    assign bus_data[l] = data_q;
    assign bus_meta[l] = meta_q;
  end

  // context state: words stored and truncation
  logic [3:0] context_words [LANES][CONTEXTS];
  logic       context_trunc [LANES][CONTEXTS];

  // pool words, tagged with the lane, context and word index that took them
  logic [POOL_WORDS-1:0] pool_used;
  logic [1:0]            pool_lane [POOL_WORDS];
  logic [3:0]            pool_ctx [POOL_WORDS];
  logic [2:0]            pool_index [POOL_WORDS];

  // record queue
  logic [15:0]           queue_handle [QUEUE_DEPTH];
  logic [7:0]            queue_status [QUEUE_DEPTH];
  logic [7:0]            queue_length [QUEUE_DEPTH];
  logic [1:0]            queue_lane [QUEUE_DEPTH];
  logic [3:0]            queue_ctx [QUEUE_DEPTH];
  logic                  queue_slot [QUEUE_DEPTH];
  logic [3:0]            queue_words [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_full;

  assign queue_full = queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH);

  function automatic logic [WORD_BITS-1:0] owned(input logic [1:0] lane, input logic [3:0] ctx);
    return WORD_BITS'(lane) * WORD_BITS'(CONTEXTS) + WORD_BITS'(ctx);
  endfunction

  // transfers waiting per lane, with their context state looked up
  logic [LANES-1:0] taken_once;
  logic [LANES-1:0] taken_seq;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] candidate;
  logic [3:0]       lane_words [LANES];
  logic             lane_trunc [LANES];
  logic             read_claim;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending[l] = bus_valid[l] & (~taken_once[l] | (bus_seq[l] != taken_seq[l]));
      candidate[l] = pending[l] & (bus_record[l] ? ~queue_full : ~read_claim);
      lane_words[l] = context_words[l][bus_ctx[l][CONTEXT_BITS-1:0]];
      lane_trunc[l] = context_trunc[l][bus_ctx[l][CONTEXT_BITS-1:0]];
    end
  end

  // lane arbitration, one transfer a cycle, round robin
  logic [LANES-1:0] grant;
  logic             take;
  logic [1:0]       round_robin;
  logic [1:0]       winner;

  always_comb begin
    logic       found;
    logic [1:0] index;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      index = round_robin + 2'(i);
      if (candidate[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    take = |candidate;
    winner = {grant[3] | grant[2], grant[3] | grant[1]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      round_robin <= '0;
      taken_once <= '0;
      taken_seq <= '0;
    end else begin
      if (take) begin
        round_robin <= winner + 2'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          taken_once[l] <= 1'b1;
          taken_seq[l] <= bus_seq[l];
        end
      end
    end
  end

  // the winning transfer
  logic                 win_record;
  logic [3:0]           win_ctx;
  logic                 win_slot;
  logic [31:0]          win_meta;
  logic [BEAT_BITS-1:0] win_data;
  logic [3:0]           win_words;
  logic                 win_trunc;
  logic [7:0]           win_length;
  logic                 word_take;
  logic                 record_take;
  logic                 first_word;
  logic                 word_alloc;
  logic                 word_write;
  logic [WORD_BITS-1:0] word_address;

  always_comb begin
    win_data = '0;
    for (int l = 0; l < LANES; l++) begin
      win_data = win_data | ({BEAT_BITS{grant[l]}} & bus_data[l]);
    end
    win_record = bus_record[winner];
    win_ctx = bus_ctx[winner];
    win_slot = bus_slot[winner];
    win_meta = bus_meta[winner];
    win_words = lane_words[winner];
    win_trunc = lane_trunc[winner];
  end

  // free pool word, lowest first
  logic [POOL_WORDS-1:0] free_select;
  logic [WORD_BITS-1:0]  free_word;
  logic                  pool_empty;

  always_comb begin
    logic found;
    free_select = '0;
    free_word = '0;
    found = 1'b0;
    for (int w = 0; w < POOL_WORDS; w++) begin
      if (!pool_used[w] && !found) begin
        free_select[w] = 1'b1;
        free_word = WORD_BITS'(OWNED_WORDS + w);
        found = 1'b1;
      end
    end
    pool_empty = &pool_used;
  end

  assign word_take = take & ~win_record;
  assign record_take = take & win_record;
  assign first_word = win_meta[8:6] == 3'd0;
  assign word_alloc = word_take & ~first_word & ~win_trunc & ~pool_empty;
  assign word_write = word_take & (first_word | word_alloc);
  assign word_address = first_word ? owned(winner, win_ctx) : free_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          context_words[l][c] <= '0;
          context_trunc[l][c] <= 1'b0;
        end
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (grant[l] && win_ctx == 4'(c)) begin
            if (record_take) begin
              if (win_slot) begin
                context_words[l][c] <= '0;
                context_trunc[l][c] <= 1'b0;
              end
            end else if (first_word) begin
              context_words[l][c] <= 4'd1;
              context_trunc[l][c] <= 1'b0;
            end else if (word_alloc) begin
              context_words[l][c] <= context_words[l][c] + 1'b1;
            end else begin
              context_trunc[l][c] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // record queue
  logic       queue_push;
  logic       queue_pop;
  logic [7:0] push_status;

  assign queue_push = record_take;
  assign queue_pop = record_done;
  assign push_status = win_meta[23:16] | (8'(win_slot & win_trunc) << ST_TRUNC);

  // every stored word but a name's last is full, so a name cut here holds 32 bytes a word
  assign win_length = ~win_slot ? 8'd0 : win_trunc ? {win_words[2:0], 5'd0} : win_meta[31:24];

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic        gclk_entry;
    logic [15:0] handle_q;
    logic [7:0]  status_q;
    logic [7:0]  length_q;
    logic [1:0]  lane_q;
    logic [3:0]  ctx_q;
    logic        slot_q;
    logic [3:0]  words_q;

    sni_clock_gate u_entry_gate (
      .clk(core_clk),
      .en(queue_push & (queue_tail == QUEUE_BITS'(q))),
      .test_en(scan_en),
      .gclk(gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      handle_q <= win_meta[15:0];
      status_q <= push_status;
      length_q <= win_length;
      lane_q <= winner;
      ctx_q <= win_ctx;
      slot_q <= win_slot;
      words_q <= win_slot ? win_words : 4'd0;
    end

    assign queue_handle[q] = handle_q;
    assign queue_status[q] = status_q;
    assign queue_length[q] = length_q;
    assign queue_lane[q] = lane_q;
    assign queue_ctx[q] = ctx_q;
    assign queue_slot[q] = slot_q;
    assign queue_words[q] = words_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  logic [1:0] head_lane;
  logic [3:0] head_ctx;
  logic       head_slot;
  logic [3:0] head_words;

  assign record_valid = queue_count != '0;

  // a record that arrives at an empty queue is offered to the output in the same cycle
  assign arrive_valid = record_take & (queue_count == '0);
  assign arrive_header = {30'd0, winner, win_length, push_status, win_meta[15:0]};
  assign record_handle = queue_handle[queue_head];
  assign record_status = queue_status[queue_head];
  assign record_length = queue_length[queue_head];
  assign record_lane = queue_lane[queue_head];
  assign head_lane = queue_lane[queue_head];
  assign head_ctx = queue_ctx[queue_head];
  assign head_slot = queue_slot[queue_head];
  assign head_words = queue_words[queue_head];

  // pool words of the head record are found by tag and released when it leaves
  logic [3:0]            read_issued;
  logic [POOL_WORDS-1:0] head_match;
  logic [POOL_WORDS-1:0] head_release;
  logic [WORD_BITS-1:0]  pool_read_word;
  logic [WORD_BITS-1:0]  read_address;

  always_comb begin
    pool_read_word = '0;
    for (int w = 0; w < POOL_WORDS; w++) begin
      head_match[w] = pool_used[w] & (pool_lane[w] == head_lane) & (pool_ctx[w] == head_ctx);
      head_release[w] = head_match[w] & queue_pop & head_slot;
      if (head_match[w] && pool_index[w] == read_issued[2:0]) begin
        pool_read_word = pool_read_word | WORD_BITS'(OWNED_WORDS + w);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pool_used <= '0;
    end else begin
      pool_used <= (pool_used | (free_select & {POOL_WORDS{word_alloc}})) & ~head_release;
    end
  end

  for (genvar w = 0; w < POOL_WORDS; w++) begin : g_pool
    logic       gclk_tag;
    logic [1:0] lane_q;
    logic [3:0] ctx_q;
    logic [2:0] index_q;

    sni_clock_gate u_tag_gate (
      .clk(core_clk),
      .en(word_alloc & free_select[w]),
      .test_en(scan_en),
      .gclk(gclk_tag)
    );

    always_ff @(posedge gclk_tag) begin
      lane_q <= winner;
      ctx_q <= win_ctx;
      index_q <= win_meta[8:6];
    end

    assign pool_lane[w] = lane_q;
    assign pool_ctx[w] = ctx_q;
    assign pool_index[w] = index_q;
  end

  // output reads of the head record, into a one-word buffer
  logic in_flight;
  logic buffer_full;
  logic gclk_buffer;

  assign read_address = (read_issued == '0) ? owned(head_lane, head_ctx) : pool_read_word;
  assign read_claim = record_valid & (read_issued < head_words) & ~in_flight & ~buffer_full;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_issued <= '0;
      in_flight <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      if (queue_pop) begin
        read_issued <= '0;
      end else if (read_claim) begin
        read_issued <= read_issued + 1'b1;
      end
      in_flight <= read_claim;
      if (in_flight) begin
        buffer_full <= 1'b1;
      end else if (word_pop) begin
        buffer_full <= 1'b0;
      end
    end
  end

  sni_clock_gate u_buffer_gate (
    .clk(core_clk),
    .en(in_flight),
    .test_en(scan_en),
    .gclk(gclk_buffer)
  );

  always_ff @(posedge gclk_buffer) begin
    word_data <= store_rdata;
  end

  assign word_valid = buffer_full;

  // a claim blocks name words in its own cycle, so the two never meet on the port
  assign store_ce = read_claim | word_write;
  assign store_we = word_write;
  assign store_addr = read_claim ? read_address : word_address;
  assign store_wdata = win_data;

  // back toward the lanes, one register each way
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_grant <= '0;
      slot_free <= '0;
      ev_name_trunc <= 1'b0;
    end else begin
      res_grant <= grant;
      for (int l = 0; l < LANES; l++) begin
        slot_free[l] <= queue_pop & head_slot & (head_lane == 2'(l));
      end
      ev_name_trunc <= record_take & win_slot & win_trunc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      for (int l = 0; l < LANES; l++) begin
        slot_free_ctx[4*l +: 4] <= head_ctx;
      end
    end
  end

endmodule
