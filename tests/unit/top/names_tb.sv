module names_tb;

  import sni_pkg::*;

  localparam int CONTEXTS = sni_lane_pkg::CONTEXTS;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          bist_hold = 1'b0;
  logic [3:0]    res_valid = '0;
  logic [3:0]    res_seq = '0;
  logic [3:0]    res_record = '0;
  logic [15:0]   res_ctx = '0;
  logic [3:0]    res_slot = '0;
  logic [1023:0] res_data = '0;
  logic [127:0]  res_meta = '0;
  logic [3:0]    res_grant;
  logic [3:0]    slot_free;
  logic [15:0]   slot_free_ctx;
  logic          store_ce;
  logic          store_we;
  logic [5:0]    store_addr;
  logic [255:0]  store_wdata;
  logic [255:0]  store_rdata;
  logic          record_valid;
  logic [15:0]   record_handle;
  logic [7:0]    record_status;
  logic [7:0]    record_length;
  logic [1:0]    record_lane;
  logic          arrive_valid;
  logic [63:0]   arrive_header;
  logic          words_ready;
  logic          word_valid;
  logic          word_held;
  logic [255:0]  word_data;
  logic [63:0]   word_fresh;
  logic          word_pop;
  logic          record_start;
  logic          record_done;
  logic          ev_name_trunc;
  logic          name_valid;
  logic          name_ready = 1'b1;
  logic [63:0]   name_data;
  logic          name_last;
  logic          out_idle;
  logic          ev_record_out;

  sni_name_store u_store (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_record(res_record),
    .res_ctx(res_ctx),
    .res_slot(res_slot),
    .res_data(res_data),
    .res_meta(res_meta),
    .res_grant(res_grant),
    .slot_free(slot_free),
    .slot_free_ctx(slot_free_ctx),
    .store_ce(store_ce),
    .store_we(store_we),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_rdata(store_rdata),
    .record_valid(record_valid),
    .record_handle(record_handle),
    .record_status(record_status),
    .record_length(record_length),
    .record_lane(record_lane),
    .words_ready(words_ready),
    .arrive_valid(arrive_valid),
    .arrive_header(arrive_header),
    .word_valid(word_valid),
    .word_held(word_held),
    .word_data(word_data),
    .word_fresh(word_fresh),
    .word_pop(word_pop),
    .record_start(record_start),
    .record_done(record_done),
    .ev_name_trunc(ev_name_trunc)
  );

  sni_sram_64x256 u_names (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata),
    .bist_mode(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr('0),
    .bist_wdata('0)
  );

  sni_name_out u_out (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .bist_hold(bist_hold),
    .record_valid(record_valid),
    .record_handle(record_handle),
    .record_status(record_status),
    .record_length(record_length),
    .record_lane(record_lane),
    .words_ready(words_ready),
    .arrive_valid(arrive_valid),
    .arrive_header(arrive_header),
    .word_valid(word_valid),
    .word_held(word_held),
    .word_data(word_data),
    .word_fresh(word_fresh),
    .word_pop(word_pop),
    .record_start(record_start),
    .record_done(record_done),
    .name_valid(name_valid),
    .name_ready(name_ready),
    .name_data(name_data),
    .name_last(name_last),
    .out_idle(out_idle),
    .ev_record_out(ev_record_out)
  );

  always #500 clk = ~clk;

  int errors;
  int cycle;
  int records_per_lane;
  int ready_percent;
  int long_percent;
  int gap_percent;
  int stall_from;
  int stall_to;
  int lane_mask;
  int hold_from;
  int hold_to;
  int records_out;
  int trunc_seen;
  int trunc_events;
  int record_events;
  int slot_frees;
  int slot_records;
  int carry_percent;
  int ahead_percent;
  int ahead_sent;
  int carried;
  int inside_gaps;
  int waiting_idle;
  bit took_inside;
  int latency_min = 1000;
  int latency_max;

  always @(posedge clk) cycle <= cycle + 1;

  // one record as the lane sends it
  typedef struct {
    logic [15:0] handle;
    logic [7:0]  status;
    logic [7:0]  length;
    logic [3:0]  ctx;
    bit          slot;
    logic [7:0]  name [256];
  } record_t;

  record_t expected [4][$];

  // lane result models
  bit   context_busy [4][16];
  bit   lane_done [4];
  int   lane_sent [4];
  int   record_cycle [4][$];
  int   credits [4] = '{4, 4, 4, 4};
  int   sent [4];
  int   granted [4];
  int   most_held;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin
      record_t      r;
      int           words;
      int           free_count;
      bit           carry;
      bit           ahead;
      logic [255:0] record_data;
      logic [255:0] last_data;
      wait (rst_n);
      if (((lane_mask >> l) & 1) == 0) begin
        lane_done[l] = 1;
      end else begin
        while (lane_sent[l] < records_per_lane) begin
          // pick a context with no record outstanding, or send a no-context record
          free_count = 0;
          for (int c = 0; c < CONTEXTS; c++) if (!context_busy[l][c]) free_count++;
          r.handle = 16'($urandom);
          r.status = 8'($urandom) & 8'b1111_1101;
          // a lane never sets not-a-ClientHello beside found, which marks a record sent ahead
          if (r.status[0]) r.status[3] = 1'b0;
          if (free_count == 0 || $urandom_range(0, 15) == 0) begin
            r.slot = 0;
            r.ctx = 4'($urandom_range(0, 15));
            r.length = 0;
            r.status = 8'h80;
          end else begin
            do r.ctx = 4'($urandom_range(0, CONTEXTS - 1)); while (context_busy[l][r.ctx]);
            r.slot = 1;
            if ($urandom_range(0, 99) < long_percent) r.length = 8'($urandom_range(33, 255));
            else r.length = 8'($urandom_range(0, 32));
            for (int k = 0; k < 256; k++) r.name[k] = 8'($urandom_range(1, 255));
            context_busy[l][r.ctx] = 1;
          end
          words = (r.length + 31) / 32;
          // the record may carry the name's last word
          carry = words > 0 && $urandom_range(0, 99) < carry_percent;
          // or the record goes ahead of the last word, carrying the full word before it; the last word
          // follows as soon as a credit allows
          ahead = r.slot && r.status[0] && words >= 2 && (r.length % 32) != 0 && $urandom_range(0, 99) < ahead_percent;
          if (ahead) carry = 0;
          record_data = {8{$urandom}};
          for (int w = 0; w < words; w++) begin
            logic [255:0] data;
            int           count;
            count = (w == words - 1) ? r.length - 32 * w : 32;
            data = '0;
            for (int k = 0; k < count; k++) data[8*k +: 8] = r.name[32 * w + k];
            // bytes above the count are left as noise; the top must not send them
            for (int k = count; k < 32; k++) data[8*k +: 8] = 8'($urandom);
            if (carry && w == words - 1) record_data = data;
            else if (ahead && w == words - 2) record_data = data;
            else if (ahead && w == words - 1) last_data = data;
            else send(l, 1'b0, r.ctx, 1'b0, data, {23'd0, 3'(w), 6'(count)});
          end
          if (carry) carried++;
          if (ahead) ahead_sent++;
          expected[l].push_back(r);
          send(l, 1'b1, r.ctx, r.slot, record_data, {r.length, r.status | (ahead ? 8'h08 : 8'h00), r.handle});
          if (ahead) send(l, 1'b0, r.ctx, 1'b0, last_data, {23'd0, 3'(words - 1), 6'(r.length - 32 * (words - 1))}, 1'b1);
          lane_sent[l]++;
        end
        lane_done[l] = 1;
      end
    end
  end

  // one transfer for one cycle, with one of the lane's credits; a grant returns the credit after the
  // lane's own grant register
  task automatic send(input int l, input bit record, input logic [3:0] ctx, input bit slot,
                      input logic [255:0] data, input logic [31:0] meta, input bit follow = 1'b0);
    while (!follow && $urandom_range(0, 99) < gap_percent) @(negedge clk);
    @(negedge clk);
    while (credits[l] == 0) @(negedge clk);
    credits[l]--;
    sent[l]++;
    res_valid[l] = 1'b1;
    res_seq[l] = ~res_seq[l];
    res_record[l] = record;
    res_ctx[4*l +: 4] = ctx;
    res_slot[l] = slot;
    res_data[256*l +: 256] = data;
    res_meta[32*l +: 32] = meta;
    if (record) record_cycle[l].push_back(cycle);
  endtask

  // a transfer stays on the bus for one cycle only; the data is left as it was
  always @(posedge clk) begin
    #1;
    res_valid = '0;
  end

  always @(posedge clk) begin
    for (int l = 0; l < 4 && rst_n; l++) begin
      if (res_grant[l]) begin
        granted[l]++;
        credits[l]++;
        if (granted[l] > sent[l]) begin
          $display("ERROR lane %0d granted %0d transfers of %0d sent", l, granted[l], sent[l]);
          errors++;
        end
      end
      if (sent[l] - granted[l] > most_held) most_held = sent[l] - granted[l];
      if (slot_free[l]) begin
        slot_frees++;
        if (!context_busy[l][slot_free_ctx[4*l +: 4]]) begin
          $display("ERROR slot_free for idle context %0d of lane %0d", slot_free_ctx[4*l +: 4], l);
          errors++;
        end
        context_busy[l][slot_free_ctx[4*l +: 4]] <= 0;
      end
    end
  end

  // output checker
  record_t current;
  int      word_index;
  int      word_total;
  bit      in_record;

  // with bist_hold the output finishes its record, starts no other and reports idle
  always @(posedge clk) begin
    if (rst_n && bist_hold) begin
      if (u_out.start || u_out.start_arrive) begin
        $display("ERROR a record started during bist_hold");
        errors++;
      end
      if (cycle == hold_to - 1 && !out_idle) begin
        $display("ERROR output not idle after %0d cycles of bist_hold", hold_to - hold_from);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_name_trunc) trunc_events++;
      if (ev_record_out) record_events++;
      // once a record has started, its words follow one a cycle while name_ready is high
      if (took_inside && !name_valid) begin
        if (inside_gaps == 0) $display("ERROR gap inside the record of handle %h at cycle %0d", current.handle, cycle);
        inside_gaps++;
        errors++;
      end
      if (!name_valid && !bist_hold && record_valid) waiting_idle++;
      took_inside = 0;
      if (name_valid && name_ready) begin
        if (!in_record) begin
          logic [1:0] lane;
          lane = name_data[33:32];
          if (name_data[63:34] != 0) begin
            $display("ERROR header upper bits %h", name_data);
            errors++;
          end
          if (expected[lane].size() == 0) begin
            $display("ERROR record from lane %0d not expected: %h", lane, name_data);
            errors++;
          end else begin
            int latency;
            current = expected[lane].pop_front();
            if (!current.status[0]) current.length = 0;
            latency = cycle - record_cycle[lane].pop_front();
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (name_data[15:0] != current.handle) begin
              $display("ERROR lane %0d handle %h want %h", lane, name_data[15:0], current.handle);
              errors++;
            end
            if (name_data[23:16] == (current.status | 8'h02) && name_data[23:16] != current.status) begin
              // cut by the store: a whole number of words, shorter than sent
              trunc_seen++;
              if (name_data[28:24] != 0 || name_data[31:24] >= current.length) begin
                $display("ERROR truncated length %0d of %0d", name_data[31:24], current.length);
                errors++;
              end
              current.length = name_data[31:24];
            end else if (name_data[23:16] != current.status || name_data[31:24] != current.length) begin
              $display("ERROR lane %0d status/length %h/%0d want %h/%0d", lane, name_data[23:16],
                       name_data[31:24], current.status, current.length);
              errors++;
            end
            if (current.slot) slot_records++;
            word_index = 0;
            word_total = (current.length + 7) / 8;
            in_record = word_total != 0;
            took_inside = in_record;
            if (name_last != (word_total == 0)) begin
              $display("ERROR name_last %0d on a header of length %0d", name_last, current.length);
              errors++;
            end
            records_out++;
          end
        end else begin
          for (int k = 0; k < 8; k++) begin
            int  position;
            logic [7:0] want;
            position = 8 * word_index + k;
            want = position < current.length ? current.name[position] : 8'd0;
            if (name_data[8*k +: 8] != want) begin
              $display("ERROR handle %h byte %0d: %h want %h", current.handle, position, name_data[8*k +: 8], want);
              errors++;
            end
          end
          word_index++;
          took_inside = word_index != word_total;
          if (name_last != (word_index == word_total)) begin
            $display("ERROR name_last %0d at word %0d of %0d", name_last, word_index, word_total);
            errors++;
          end
          if (word_index == word_total) in_record = 0;
        end
      end
    end
  end

  initial begin
    int seed;
    bit all_done;
    int start_cycle;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("records=%d", records_per_lane)) records_per_lane = 200;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("long=%d", long_percent)) long_percent = 20;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("lanes=%d", lane_mask)) lane_mask = 15;
    if (!$value$plusargs("stall_from=%d", stall_from)) stall_from = -1;
    if (!$value$plusargs("stall_to=%d", stall_to)) stall_to = -1;
    if (!$value$plusargs("hold_from=%d", hold_from)) hold_from = -1;
    if (!$value$plusargs("hold_to=%d", hold_to)) hold_to = -1;
    if (!$value$plusargs("carry=%d", carry_percent)) carry_percent = 0;
    if (!$value$plusargs("ahead=%d", ahead_percent)) ahead_percent = 0;
    repeat (5) @(posedge clk);
    #1;
    if (name_valid !== 1'b0) begin
      $display("ERROR name_valid in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    start_cycle = cycle;
    repeat (2) @(negedge clk);
    do begin
      @(negedge clk);
      name_ready = $urandom_range(0, 99) < ready_percent && !(cycle >= stall_from && cycle < stall_to);
      bist_hold = cycle >= hold_from && cycle < hold_to;
      all_done = 1;
      for (int l = 0; l < 4; l++) if (!lane_done[l] || expected[l].size() != 0) all_done = 0;
    end while (!all_done && cycle < 400000);
    name_ready = 1'b1;
    repeat (50) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      if (expected[l].size() != 0) begin
        $display("ERROR lane %0d: %0d records never left", l, expected[l].size());
        errors++;
      end
    end
    if (trunc_events != trunc_seen) begin
      $display("ERROR truncation events %0d, truncated records %0d", trunc_events, trunc_seen);
      errors++;
    end
    if (record_events != records_out) begin
      $display("ERROR record events %0d, records %0d", record_events, records_out);
      errors++;
    end
    if (slot_frees != slot_records) begin
      $display("ERROR %0d slots freed for %0d records with a context", slot_frees, slot_records);
      errors++;
    end
    if (!out_idle) begin
      $display("ERROR output not idle at the end");
      errors++;
    end
    if ($test$plusargs("expect_trunc") && trunc_seen == 0) begin
      $display("ERROR no name was truncated");
      errors++;
    end
    if ($test$plusargs("expect_whole") && trunc_seen != 0) begin
      $display("ERROR %0d names truncated", trunc_seen);
      errors++;
    end
    for (int l = 0; l < 4; l++) begin
      if (sent[l] != granted[l]) begin
        $display("ERROR lane %0d: %0d transfers sent, %0d granted", l, sent[l], granted[l]);
        errors++;
      end
    end
    $display("records %0d in %0d cycles, %0d truncated, %0d carried a word, %0d sent ahead, %0d slots freed, latency %0d to %0d cycles, %0d idle cycles with a record queued, at most %0d transfers in flight",
             records_out, cycle - start_cycle, trunc_seen, carried, ahead_sent, slot_frees, latency_min, latency_max, waiting_idle, most_held);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #900ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
