module sni_name_store #(
  parameter int RESULT_ENTRIES = 4
) (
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
  output logic                                        words_ready,
  output logic                                        arrive_valid,
  output logic [63:0]                                 arrive_header,
  output logic                                        word_valid,
  output logic                                        word_held,
  output logic [sni_pkg::BEAT_BITS-1:0]               word_data,
  output logic [63:0]                                 word_fresh,
  input  logic                                        word_pop,
  input  logic                                        record_start,
  input  logic                                        record_done,
  output logic                                        ev_name_trunc
);

  import sni_pkg::*;

  localparam int CONTEXTS = sni_lane_pkg::CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int WORD_BITS = $clog2(NAME_WORDS);
  localparam int OWNED_WORDS = LANES * CONTEXTS;
  localparam int POOL_WORDS = NAME_WORDS - OWNED_WORDS;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = 3;
  localparam int ENTRY_BITS = $clog2(RESULT_ENTRIES);

  function automatic logic [WORD_BITS-1:0] owned(input logic [1:0] lane, input logic [3:0] ctx);
    return WORD_BITS'(lane) * WORD_BITS'(CONTEXTS) + WORD_BITS'(ctx);
  endfunction

  // whether a set of pool words holds any and at least two, by a tree
  function automatic logic [1:0] free_count(input logic [POOL_WORDS-1:0] free);
    logic [63:0] any;
    logic [63:0] two;
    any = 64'(free);
    two = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {two[0], any[0]};
  endfunction

  // words a name of this many bytes fills
  function automatic logic [3:0] name_words(input logic [7:0] length);
    return 4'((9'(length) + 9'd31) >> 5);
  endfunction

  // context state: words stored and truncation
  logic [LANES-1:0][CONTEXTS-1:0][3:0] context_words;
  logic [LANES-1:0][CONTEXTS-1:0]      context_trunc;

  // each head's context state after a grant of its transfer
  logic [3:0]         lane_update_words [LANES];
  logic [LANES-1:0]   lane_update_trunc;

  // last word of a record sent ahead, expected as its lane's next transfer
  logic [LANES-1:0]     follower_pending;
  logic [LANES-1:0]     follower_keep;
  logic [3:0]           follower_ctx [LANES];
  logic [WORD_BITS-1:0] follower_address [LANES];

  // head fields worked out when the head is loaded, so that the arbitration starts from flops
  logic [LANES-1:0]   head_ahead;
  logic [LANES-1:0]   head_named;
  logic [3:0]         head_need [LANES];
  logic [2:0]         head_index [LANES];
  logic [3:0]         head_words [LANES];
  logic [LANES-1:0]   head_trunc;
  logic [LANES-1:0]   head_follower;
  logic [LANES-1:0]   head_carry;
  logic [LANES-1:0]   head_read;
  logic [LANES-1:0]   head_bypass;

  // result buffers, one per lane, written straight from the result bus
  // each lane holds one credit for each entry and gets it back with res_grant
  logic [LANES-1:0]     bus_valid;
  logic [LANES-1:0]     bus_record;
  logic [3:0]           bus_ctx [LANES];
  logic [LANES-1:0]     bus_slot;
  logic [BEAT_BITS-1:0] bus_data [LANES];
  logic [31:0]          bus_meta [LANES];
  logic [BEAT_BITS-1:0] written_data [LANES];
  logic [LANES-1:0]     grant;

  for (genvar l = 0; l < LANES; l++) begin : g_bus
    logic [ENTRY_BITS-1:0] head;
    logic [ENTRY_BITS-1:0] tail;
    logic [ENTRY_BITS:0]   count;
    logic [ENTRY_BITS-1:0] written;

    logic [RESULT_ENTRIES-1:0]                record_q;
    logic [RESULT_ENTRIES-1:0][3:0]           ctx_q;
    logic [RESULT_ENTRIES-1:0]                slot_q;
    logic [RESULT_ENTRIES-1:0][BEAT_BITS-1:0] data_q;
    logic [RESULT_ENTRIES-1:0][31:0]          meta_q;

    for (genvar e = 0; e < RESULT_ENTRIES; e++) begin : g_entry
      logic gclk_entry;

      sni_clock_gate u_entry_gate (
        .clk(core_clk),
        .en(res_valid[l] & (tail == ENTRY_BITS'(e))),
        .test_en(scan_en),
        .gclk(gclk_entry)
      );

      // each entry's registers are declared here, on the entry's own gated clock, and not as one memory
      logic                 entry_record;
      logic [3:0]           entry_ctx;
      logic                 entry_slot;
      logic [BEAT_BITS-1:0] entry_data;
      logic [31:0]          entry_meta;

      always_ff @(posedge gclk_entry) begin
        entry_record <= res_record[l];
        entry_ctx <= res_ctx[4*l +: 4];
        entry_slot <= res_slot[l];
        entry_data <= res_data[BEAT_BITS*l +: BEAT_BITS];
        entry_meta <= res_meta[32*l +: 32];
      end

      assign record_q[e] = entry_record;
      assign ctx_q[e] = entry_ctx;
      assign slot_q[e] = entry_slot;
      assign data_q[e] = entry_data;
      assign meta_q[e] = entry_meta;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        if (res_valid[l]) begin
          tail <= tail + 1'b1;
        end
        if (grant[l]) begin
          head <= head + 1'b1;
        end
        count <= count + (ENTRY_BITS+1)'(res_valid[l]) - (ENTRY_BITS+1)'(grant[l]);
      end
    end

    // a record's word is written in the next cycle from its entry, which the lane cannot refill
    // before its credit has come back
    always_ff @(posedge core_clk) begin
      if (grant[l]) begin
        written <= head;
      end
    end

    // The head's control fields are kept in flops of their own, loaded from the bus when the buffer
    // is about to be empty. This keeps the entry select out of the arbitration.
    logic                  refill;
    logic [ENTRY_BITS-1:0] next;
    logic                  load;
    logic                  load_record;
    logic [3:0]            load_ctx;
    logic                  load_slot;
    logic [31:0]           load_meta;
    logic [7:0]            load_length;
    logic                  load_ahead;
    logic [3:0]            load_need;
    logic [3:0]            load_place;
    logic [3:0]            load_words;
    logic                  load_trunc;
    logic                  load_update;
    logic                  load_named;
    logic                  load_short;
    logic                  load_carry;
    logic                  head_record;
    logic [3:0]            head_ctx;
    logic                  head_slot;
    logic [31:0]           head_meta;

    assign refill = count == (ENTRY_BITS+1)'(grant[l]);
    assign next = head + 1'b1;
    assign load = refill ? res_valid[l] : grant[l];
    assign load_record = refill ? res_record[l] : record_q[next];
    assign load_ctx = refill ? res_ctx[4*l +: 4] : ctx_q[next];
    assign load_slot = refill ? res_slot[l] : slot_q[next];
    assign load_meta = refill ? res_meta[32*l +: 32] : meta_q[next];

    // derived fields of the next head
    assign load_length = load_meta[31:24];
    assign load_ahead = load_record & load_meta[16 + ST_NOT_CH] & load_meta[16 + ST_FOUND];
    assign load_need = name_words(load_length);
    assign load_place = load_need - 4'd1 - 4'(load_ahead);

    // The head's context state is loaded with the head and taken from this cycle's update when the
    // granted transfer writes that context. Only a grant of this lane changes its contexts, and every
    // such grant loads a new head or empties the buffer.
    assign load_update = grant[l] & ~head_follower[l] & (head_ctx == 4'(load_ctx[CONTEXT_BITS-1:0]));
    assign load_words = load_update ? lane_update_words[l] : context_words[l][load_ctx[CONTEXT_BITS-1:0]];
    assign load_trunc = load_update ? lane_update_trunc[l] : context_trunc[l][load_ctx[CONTEXT_BITS-1:0]];
    assign load_named = load_slot & load_meta[16 + ST_FOUND] & (load_length != 8'd0);
    assign load_short = load_length <= (load_ahead ? 8'd64 : 8'd32);
    assign load_carry = load_record & load_named & ~load_trunc & (load_words == load_place);

    always_ff @(posedge core_clk) begin
      if (load) begin
        head_record <= load_record;
        head_ctx <= load_ctx;
        head_slot <= load_slot;
        head_meta <= load_meta;
        head_ahead[l] <= load_ahead;
        head_named[l] <= load_named;
        head_need[l] <= load_need;
        head_index[l] <= load_record ? 3'(load_place) : load_meta[8:6];
        head_words[l] <= load_words;
        head_trunc[l] <= load_trunc;
        head_carry[l] <= load_carry;
        head_read[l] <= load_record & load_named & (load_words != '0);
        head_bypass[l] <= load_carry & load_short;
      end
    end

    assign head_follower[l] = follower_pending[l] & ~head_record;
    assign bus_valid[l] = count != '0;
    assign bus_record[l] = head_record;
    assign bus_ctx[l] = head_ctx;
    assign bus_slot[l] = head_slot;
    assign bus_data[l] = data_q[head];
    assign bus_meta[l] = head_meta;
    assign written_data[l] = data_q[written];
  end

  // pool words, tagged with the lane, context and word index that took them
  logic [POOL_WORDS-1:0] pool_used;
  logic [1:0]            pool_lane [POOL_WORDS];
  logic [3:0]            pool_ctx [POOL_WORDS];
  logic [2:0]            pool_index [POOL_WORDS];

  // record queue, released from the head, started by the output, read ahead by the reader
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
  logic [QUEUE_BITS-1:0] out_entry;
  logic [QUEUE_BITS:0]   out_count;
  logic [QUEUE_BITS-1:0] read_entry;
  logic [QUEUE_BITS:0]   read_count;
  logic [2:0]            read_word;

  // reader: the next store word the output will need, one read ahead in a two-word buffer
  // it does not read a last word that has not arrived yet
  logic [1:0]       buffer_count;
  logic             read_want;
  logic             read_skip;
  logic             read_finish;
  logic             read_last;
  logic             read_blocked;
  logic [LANES-1:0] read_waits;
  logic [1:0]       read_lane;
  logic [3:0]       read_ctx;
  logic [3:0]       read_words;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_waits[l] = follower_pending[l] & follower_keep[l] & (read_lane == 2'(l)) & (follower_ctx[l] == read_ctx);
    end
  end

  assign read_last = 4'(read_word) + 4'd1 == read_words;
  assign read_blocked = (read_count != '0) & |read_waits & read_last;
  assign read_skip = read_count != '0 && read_words == '0;
  assign read_want = read_count != '0 && read_words != '0 && buffer_count != 2'd2 && !read_blocked;
  assign read_finish = read_skip | (read_want & read_last) | follower_bypass;

  // transfers waiting per lane
  logic [LANES-1:0] pending;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] lane_carry;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_bypass;
  logic [LANES-1:0] follower_head;
  logic [LANES-1:0] follower_urgent;
  logic [LANES-1:0] follower_direct;
  logic [LANES-1:0] allowed;
  logic             follower_bypass;

  // a record whose name still lacks its last word carries that word in res_data
  // A record sent ahead (marked by the not-a-ClientHello bit beside found) carries the second-to-last
  // word instead, and the last word follows as its lane's next transfer.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending[l] = bus_valid[l];
      lane_carry[l] = head_carry[l];
      lane_read[l] = head_read[l];
      lane_bypass[l] = head_bypass[l];
      follower_head[l] = follower_pending[l] & bus_valid[l] & ~bus_record[l];
      follower_urgent[l] = follower_head[l] & read_waits[l] & (read_count != '0);
      // a last word that the reader waits for goes straight into the word buffer and needs no port
      follower_direct[l] = follower_head[l] & read_blocked & (read_lane == 2'(l)) & ~port_read & (buffer_count != 2'd2);
    end
    // a last word that the output will need soon goes first, then any last word, so that no carried
    // word or other name word takes the port ahead of it
    allowed = |follower_urgent ? follower_urgent : |follower_head ? follower_head : '1;
    for (int l = 0; l < LANES; l++) begin
      candidate[l] = pending[l] & allowed[l] &
                     (bus_record[l] ? ~queue_full & (~lane_carry[l] | ~read_want) : ~port_busy | follower_direct[l]);
    end
  end

  assign follower_bypass = |(grant & follower_direct);

  // lane arbitration, one transfer a cycle, round robin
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
    end else begin
      if (take) begin
        round_robin <= winner + 2'd1;
      end
    end
  end

  // the winning transfer
  logic                 win_record;
  logic [3:0]           win_ctx;
  logic                 win_slot;
  logic [31:0]          win_meta;
  logic [BEAT_BITS-1:0] win_data;
  logic                 win_ahead;
  logic                 win_follower;

  always_comb begin
    win_data = '0;
    for (int l = 0; l < LANES; l++) begin
      win_data = win_data | ({BEAT_BITS{grant[l]}} & bus_data[l]);
    end
    win_record = bus_record[winner];
    win_ctx = bus_ctx[winner];
    win_slot = bus_slot[winner];
    win_meta = bus_meta[winner];
    win_ahead = head_ahead[winner];
    win_follower = head_follower[winner];
  end

  // free pool word, lowest first
  logic [POOL_WORDS-1:0] free_select;
  logic [WORD_BITS-1:0]  free_word;
  logic                  pool_empty;
  logic [POOL_WORDS-1:0] second_select;
  logic [WORD_BITS-1:0]  second_word;
  logic                  pool_two;

  always_comb begin
    logic found;
    logic found_second;
    free_select = '0;
    free_word = '0;
    second_select = '0;
    second_word = '0;
    found = 1'b0;
    found_second = 1'b0;
    for (int w = 0; w < POOL_WORDS; w++) begin
      if (!pool_used[w] && found && !found_second) begin
        second_select[w] = 1'b1;
        second_word = WORD_BITS'(OWNED_WORDS + w);
        found_second = 1'b1;
      end
      if (!pool_used[w] && !found) begin
        free_select[w] = 1'b1;
        free_word = WORD_BITS'(OWNED_WORDS + w);
        found = 1'b1;
      end
    end
  end

  // placement of a name word or of the word a record carries, worked out for each lane ahead of the grant
  logic [LANES-1:0]     lane_first;
  logic [LANES-1:0]     lane_place;
  logic [LANES-1:0]     lane_alloc;
  logic [LANES-1:0]     lane_write;
  logic                 word_take;
  logic                 record_take;
  logic [2:0]           place_index;
  logic                 first_word;
  logic                 word_alloc;
  logic                 word_write;
  logic [WORD_BITS-1:0] word_address;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_first[l] = head_index[l] == 3'd0;
      lane_place[l] = bus_record[l] ? lane_carry[l] : ~head_follower[l];
      lane_alloc[l] = lane_place[l] & ~lane_first[l] & ~head_trunc[l] & ~pool_empty;
      lane_write[l] = lane_place[l] & (lane_first[l] | lane_alloc[l]);
      lane_update_words[l] = head_words[l];
      lane_update_trunc[l] = head_trunc[l];
      if (bus_record[l]) begin
        if (bus_slot[l]) begin
          lane_update_words[l] = '0;
          lane_update_trunc[l] = 1'b0;
        end
      end else if (lane_first[l]) begin
        lane_update_words[l] = 4'd1;
        lane_update_trunc[l] = 1'b0;
      end else if (lane_alloc[l]) begin
        lane_update_words[l] = head_words[l] + 1'b1;
      end else begin
        lane_update_trunc[l] = 1'b1;
      end
    end
  end

  assign word_take = take & ~win_record;
  assign record_take = take & win_record;
  assign place_index = head_index[winner];
  assign first_word = |(grant & lane_first);
  assign word_alloc = |(grant & lane_alloc);
  assign word_write = |(grant & lane_write);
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
          if (grant[l] && bus_ctx[l] == 4'(c) && !head_follower[l]) begin
            context_words[l][c] <= lane_update_words[l];
            context_trunc[l][c] <= lane_update_trunc[l];
          end
        end
      end
    end
  end

  // record as it enters the queue, worked out for each lane ahead of the grant
  // a record without a found name sends no name, and its words go back with the record
  // The last word of a record sent ahead takes its pool word with the record, so that the record's
  // length and status are final when it enters the queue.
  logic [LANES-1:0] lane_follower;
  logic [LANES-1:0] lane_cut;
  logic [LANES-1:0] lane_silent;
  logic [LANES-1:0] lane_none;
  logic [LANES-1:0] lane_one;
  logic [3:0]       lane_push_words [LANES];
  logic [7:0]       lane_push_length [LANES];
  logic [7:0]       lane_push_status [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] stored;
      logic       whole;
      lane_follower[l] = head_ahead[l] & lane_write[l] & (lane_first[l] ? ~pool_empty : pool_two);
      stored = head_words[l] + 4'(lane_write[l]) + 4'(lane_follower[l]);
      whole = stored >= head_need[l];
      lane_cut[l] = head_named[l] & ~whole;
      lane_push_words[l] = ~head_named[l] ? 4'd0 : whole ? head_need[l] : stored;
      lane_push_length[l] = ~head_named[l] ? 8'd0 : whole ? bus_meta[l][31:24] : {stored[2:0], 5'd0};
      lane_push_status[l] = (bus_meta[l][23:16] & ~(8'(head_ahead[l]) << ST_NOT_CH)) | (8'(lane_cut[l]) << ST_TRUNC);
      lane_silent[l] = lane_push_length[l] == 8'd0;
      lane_none[l] = lane_push_words[l] == 4'd0;
      lane_one[l] = lane_push_words[l] == 4'd1;
    end
  end

  logic                  win_cut;
  logic                  push_silent;
  logic                  push_none;
  logic                  push_one;
  logic [3:0]            push_words;
  logic [7:0]            push_length;
  logic [7:0]            push_status;
  logic                  follower_take;
  logic [POOL_WORDS-1:0] follower_select;
  logic [WORD_BITS-1:0]  follower_word;

  always_comb begin
    push_words = '0;
    push_length = '0;
    push_status = '0;
    for (int l = 0; l < LANES; l++) begin
      push_words = push_words | ({4{grant[l]}} & lane_push_words[l]);
      push_length = push_length | ({8{grant[l]}} & lane_push_length[l]);
      push_status = push_status | ({8{grant[l]}} & lane_push_status[l]);
    end
  end

  assign win_cut = |(grant & lane_cut);
  assign push_silent = |(grant & lane_silent);
  assign push_none = |(grant & lane_none);
  assign push_one = |(grant & lane_one);
  assign follower_take = |(grant & lane_follower);
  assign follower_select = first_word ? free_select : second_select;
  assign follower_word = first_word ? free_word : second_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      follower_pending <= '0;
      follower_keep <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[l] && record_take && win_ahead) begin
          follower_pending[l] <= 1'b1;
          follower_keep[l] <= follower_take;
        end else if (grant[l] && win_follower) begin
          follower_pending[l] <= 1'b0;
          follower_keep[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (grant[l] && record_take && win_ahead) begin
        follower_ctx[l] <= win_ctx;
        follower_address[l] <= follower_word;
      end
    end
  end

  logic queue_push;
  logic queue_pop;

  assign queue_push = record_take;
  assign queue_pop = record_done;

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
      length_q <= push_length;
      lane_q <= winner;
      ctx_q <= win_ctx;
      slot_q <= win_slot;
      words_q <= push_words;
    end

    assign queue_handle[q] = handle_q;
    assign queue_status[q] = status_q;
    assign queue_length[q] = length_q;
    assign queue_lane[q] = lane_q;
    assign queue_ctx[q] = ctx_q;
    assign queue_slot[q] = slot_q;
    assign queue_words[q] = words_q;
  end

  // a record that finds the output and the reader idle is fetched as it arrives
  logic                 port_read;
  logic                 port_write;
  logic [WORD_BITS-1:0] port_address;
  logic [LANES-1:0]     port_lane;
  logic                 port_busy;
  logic                 arrive_idle;
  logic                 arrive_read;
  logic                 arrive_bypass;
  logic                 arrive_fetch;

  assign arrive_idle = record_take & (out_count == '0) & (read_count == '0) & (buffer_count != 2'd2) & ~port_read;
  // word 0 is in the store when the context holds a word; it is on the bus when it is the carried word
  assign arrive_bypass = arrive_idle & |(grant & lane_bypass);
  assign arrive_read = arrive_idle & |(grant & lane_read) & ~port_busy;
  assign arrive_fetch = arrive_read | arrive_bypass;
  assign arrive_valid = record_take & (out_count == '0) & (push_silent | arrive_fetch);
  assign arrive_header = {30'd0, winner, push_length, push_status, win_meta[15:0]};

  // the reader's entry is kept in flops of its own, written with the queue entry when the record is
  // pushed to the place the reader moves to
  logic                  read_advance;
  logic [QUEUE_BITS-1:0] read_after;

  assign read_advance = (queue_push && read_count == '0) ? (push_none || (arrive_fetch && push_one)) : read_finish;
  assign read_after = read_entry + 1'b1;

  always_ff @(posedge core_clk) begin
    if (queue_push && queue_tail == (read_advance ? read_after : read_entry)) begin
      read_lane <= winner;
      read_ctx <= win_ctx;
      read_words <= push_words;
    end else if (read_advance) begin
      read_lane <= queue_lane[read_after];
      read_ctx <= queue_ctx[read_after];
      read_words <= queue_words[read_after];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
      out_entry <= '0;
      out_count <= '0;
      read_entry <= '0;
      read_count <= '0;
      read_word <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
      queue_full <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop) == (QUEUE_BITS+1)'(QUEUE_DEPTH);

      // output position
      if (record_start) begin
        out_entry <= out_entry + 1'b1;
      end
      out_count <= out_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(record_start);

      // reader position, which passes records without a name in one cycle each
      if (read_advance) begin
        read_entry <= read_entry + 1'b1;
      end
      if (queue_push && read_count == '0) begin
        if (!read_advance) begin
          read_count <= (QUEUE_BITS+1)'(1);
          read_word <= 3'(arrive_fetch);
        end
      end else begin
        if (read_finish) begin
          read_word <= '0;
        end else if (read_want) begin
          read_word <= read_word + 1'b1;
        end
        read_count <= read_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(read_finish);
      end
    end
  end

  logic [1:0] head_lane;
  logic [3:0] head_ctx;
  logic       head_slot;

  assign record_valid = out_count != '0;
  assign record_handle = queue_handle[out_entry];
  assign record_status = queue_status[out_entry];
  assign record_length = queue_length[out_entry];
  assign record_lane = queue_lane[out_entry];
  assign head_lane = queue_lane[queue_head];
  assign head_ctx = queue_ctx[queue_head];
  assign head_slot = queue_slot[queue_head];

  // pool words of the head record are found by tag and released when it leaves
  logic [POOL_WORDS-1:0] head_release;
  logic [WORD_BITS-1:0]  pool_read_word;
  logic [WORD_BITS-1:0]  read_address;


  always_comb begin
    pool_read_word = '0;
    for (int w = 0; w < POOL_WORDS; w++) begin
      head_release[w] = pool_used[w] & (pool_lane[w] == head_lane) & (pool_ctx[w] == head_ctx) & queue_pop & head_slot;
      if (pool_used[w] && pool_lane[w] == read_lane && pool_ctx[w] == read_ctx && pool_index[w] == read_word) begin
        pool_read_word = pool_read_word | WORD_BITS'(OWNED_WORDS + w);
      end
    end
  end

  assign read_address = (read_word == '0) ? owned(read_lane, read_ctx) : pool_read_word;

  // The pool's empty and two-free flags are kept beside the used bits, out of the arbitration. A grant
  // takes no pool word, the lowest free one, or the lowest two, so the flags are found for each case
  // before the grant.
  logic [POOL_WORDS-1:0] pool_next;
  logic [POOL_WORDS-1:0] free_none;
  logic [POOL_WORDS-1:0] free_one;
  logic [POOL_WORDS-1:0] free_two;
  logic                  next_empty;
  logic                  next_two;

  assign pool_next = (pool_used | (free_select & {POOL_WORDS{word_alloc}}) | (follower_select & {POOL_WORDS{follower_take}})) &
                     ~head_release;
  assign free_none = ~pool_used | head_release;
  assign free_one = (~pool_used & ~free_select) | head_release;
  assign free_two = (~pool_used & ~free_select & ~second_select) | head_release;

  always_comb begin
    logic [1:0] count_none;
    logic [1:0] count_one;
    logic [1:0] count_two;
    count_none = free_count(free_none);
    count_one = free_count(free_one);
    count_two = free_count(free_two);
    case ({word_alloc, follower_take})
      2'b00: {next_two, next_empty} = {count_none[1], ~count_none[0]};
      2'b11: {next_two, next_empty} = {count_two[1], ~count_two[0]};
      default: {next_two, next_empty} = {count_one[1], ~count_one[0]};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pool_used <= '0;
      pool_empty <= 1'b0;
      pool_two <= 1'b1;
    end else begin
      pool_used <= pool_next;
      pool_empty <= next_empty;
      pool_two <= next_two;
    end
  end

  for (genvar w = 0; w < POOL_WORDS; w++) begin : g_pool
    logic       gclk_tag;
    logic [1:0] lane_q;
    logic [3:0] ctx_q;
    logic [2:0] index_q;

    sni_clock_gate u_tag_gate (
      .clk(core_clk),
      .en((word_alloc & free_select[w]) | (follower_take & follower_select[w])),
      .test_en(scan_en),
      .gclk(gclk_tag)
    );

    always_ff @(posedge gclk_tag) begin
      lane_q <= winner;
      ctx_q <= win_ctx;
      index_q <= (follower_take & follower_select[w]) ? place_index + 3'd1 : place_index;
    end

    assign pool_lane[w] = lane_q;
    assign pool_ctx[w] = ctx_q;
    assign pool_index[w] = index_q;
  end

  // store port
  // A name word is written in the cycle of its grant, so that a record right behind it can read its
  // first word at once. Reads and the word that a record carries take the port a cycle after the decision.
  logic word_now;
  logic carry_write;

  assign word_now = (word_write & ~win_record) | (word_take & win_follower & follower_keep[winner] & ~follower_bypass);
  assign carry_write = word_write & win_record;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_read <= 1'b0;
      port_write <= 1'b0;
      port_lane <= '0;
    end else begin
      port_read <= read_want;
      port_write <= carry_write;
      port_lane <= grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_want || carry_write) begin
      port_address <= read_want ? read_address : word_address;
    end
  end

  assign port_busy = port_read | port_write;

  always_comb begin
    store_wdata = win_data;
    if (port_write) begin
      store_wdata = '0;
      for (int l = 0; l < LANES; l++) begin
        store_wdata = store_wdata | ({BEAT_BITS{port_lane[l]}} & written_data[l]);
      end
    end
  end

  assign store_ce = port_busy | arrive_read | word_now;
  assign store_we = port_write | word_now;
  assign store_addr = port_busy ? port_address : win_record ? owned(winner, win_ctx) :
                      win_follower ? follower_address[winner] : word_address;

  // word buffer of two store words, filled in read order; a word still on the store's
  // output is offered as it arrives
  logic [BEAT_BITS-1:0] buffer_data [2];
  logic [1:0]           buffer_filled;
  logic                 fill_pointer;
  logic                 front_pointer;
  logic                 in_flight;
  logic [1:0]           fill;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fill[s] = (in_flight & (fill_pointer == 1'(s))) |
                ((arrive_bypass | follower_bypass) & ((fill_pointer ^ in_flight) == 1'(s)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight <= 1'b0;
      buffer_filled <= '0;
      fill_pointer <= 1'b0;
      front_pointer <= 1'b0;
      buffer_count <= '0;
    end else begin
      in_flight <= port_read | arrive_read;
      for (int s = 0; s < 2; s++) begin
        buffer_filled[s] <= (buffer_filled[s] | fill[s]) & ~(word_pop & (front_pointer == 1'(s)));
      end
      fill_pointer <= fill_pointer ^ in_flight ^ arrive_bypass ^ follower_bypass;
      if (word_pop) begin
        front_pointer <= ~front_pointer;
      end
      buffer_count <= buffer_count + 2'(read_want) + 2'(arrive_fetch) + 2'(follower_bypass) - 2'(word_pop);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    logic                 gclk_buffer;
    logic [BEAT_BITS-1:0] data_q;

    sni_clock_gate u_buffer_gate (
      .clk(core_clk),
      .en(fill[s]),
      .test_en(scan_en),
      .gclk(gclk_buffer)
    );

    always_ff @(posedge gclk_buffer) begin
      data_q <= (in_flight && fill_pointer == 1'(s)) ? store_rdata : win_data;
    end

    assign buffer_data[s] = data_q;
  end

  assign words_ready = buffer_count != '0;
  assign word_held = buffer_filled[front_pointer];
  assign word_valid = word_held | in_flight;
  assign word_data = buffer_data[front_pointer];
  assign word_fresh = store_rdata[63:0];

  // back toward the lanes, one register each way
  // the store port's grant register also drives the grant back to the lanes. A second register with the
  // same input and reset would be a duplicate that the register comparison against the RTL cannot pair.
  assign res_grant = port_lane;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_free <= '0;
      ev_name_trunc <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        slot_free[l] <= queue_pop & head_slot & (head_lane == 2'(l));
      end
      ev_name_trunc <= record_take & win_cut;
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
