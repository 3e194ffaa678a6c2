`timescale 1ns/1ps

module walker_tb;
  import sni_lane_pkg::*;

  parameter int CONTEXT_COUNT = CONTEXTS;
  localparam int MAX_ENTRIES = 1 << 16;
  localparam int MAX_RECORDS = 1 << 14;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic         iq_valid;
  logic [2:0]   iq_kind;
  logic [3:0]   iq_ctx;
  logic [15:0]  iq_handle;
  logic [255:0] iq_data;
  logic [5:0]   iq_count;
  logic [1:0]   iq_credit;
  logic         close_done;
  logic [3:0]   close_done_ctx;
  logic         nm_valid;
  logic [3:0]   nm_ctx;
  logic [255:0] nm_data;
  logic [5:0]   nm_count;
  logic         rec_valid;
  logic [3:0]   rec_ctx;
  logic         rec_slot;
  logic [15:0]  rec_handle;
  logic [7:0]   rec_status;
  logic         name_ready;
  logic         ev_record;
  logic         res_valid;
  logic         res_seq;
  logic         res_record;
  logic [3:0]   res_ctx;
  logic         res_slot;
  logic [255:0] res_data;
  logic [31:0]  res_meta;
  logic         res_grant;

  sni_lane_walker #(.CONTEXT_COUNT(CONTEXT_COUNT)) dut_walker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .iq_valid       (iq_valid && iq_kind != IQ_OPEN),
    .iq_kind        (iq_kind),
    .iq_ctx         (iq_ctx),
    .iq_handle      (iq_handle),
    .iq_data        (iq_data),
    .iq_count       (iq_count),
    .iq_credit      (iq_credit),
    .iq_open_valid  (iq_valid && iq_kind == IQ_OPEN),
    .iq_open_ctx    (iq_ctx),
    .iq_open_handle (iq_handle),
    .close_done     (close_done),
    .close_done_ctx (close_done_ctx),
    .nm_valid       (nm_valid),
    .nm_ctx         (nm_ctx),
    .nm_data        (nm_data),
    .nm_count       (nm_count),
    .rec_valid      (rec_valid),
    .rec_ctx        (rec_ctx),
    .rec_slot       (rec_slot),
    .rec_handle     (rec_handle),
    .rec_status     (rec_status),
    .name_ready     (name_ready),
    .ev_record      (ev_record)
  );

  sni_lane_name #(.CONTEXT_COUNT(CONTEXT_COUNT)) dut_name (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .nm_valid   (nm_valid),
    .nm_ctx     (nm_ctx),
    .nm_data    (nm_data),
    .nm_count   (nm_count),
    .rec_valid  (rec_valid),
    .rec_ctx    (rec_ctx),
    .rec_slot   (rec_slot),
    .rec_handle (rec_handle),
    .rec_status (rec_status),
    .name_ready (name_ready),
    .res_valid  (res_valid),
    .res_seq    (res_seq),
    .res_record (res_record),
    .res_ctx    (res_ctx),
    .res_slot   (res_slot),
    .res_data   (res_data),
    .res_meta   (res_meta),
    .res_grant  (res_grant)
  );

  always #0.5 core_clk = !core_clk;

  logic [295:0]  stim [MAX_ENTRIES];
  logic [2095:0] expect_rows [MAX_RECORDS];
  int entries;
  int records;
  int grant_mode;
  int errors;
  longint cycle;

  // result bus: the top's side, a buffer of four transfers that returns a credit with each grant
  typedef struct packed {
    logic         record;
    logic [3:0]   ctx;
    logic         slot;
    logic [255:0] data;
    logic [31:0]  meta;
  } transfer_t;

  transfer_t ring [8];
  int        ring_head;
  int        ring_count;
  transfer_t taken;
  logic      take;
  int        grant_wait;

  always_comb begin
    take = 1'b0;
    taken = '0;
    if (grant_mode == 0) begin
      take = res_valid;
      taken = '{res_record, res_ctx, res_slot, res_data, res_meta};
    end else if (ring_count > 0 && grant_wait == 0) begin
      take = 1'b1;
      taken = ring[ring_head];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_grant <= 1'b0;
      grant_wait <= 0;
      ring_head <= 0;
      ring_count <= 0;
    end else begin
      res_grant <= take;
      if (grant_mode != 0) begin
        if (take) begin
          grant_wait <= (grant_mode == 2) ? $urandom_range(0, 4) : 1;
        end else if (grant_wait > 0) begin
          grant_wait <= grant_wait - 1;
        end
        if (res_valid) begin
          ring[(ring_head + ring_count) % 8] <= '{res_record, res_ctx, res_slot, res_data, res_meta};
        end
        ring_head <= (ring_head + int'(take)) % 8;
        ring_count <= ring_count + int'(res_valid) - int'(take);
        if (ring_count + int'(res_valid) - int'(take) > 4) begin
          $display("ERROR more than four transfers held: %0d", ring_count + int'(res_valid) - int'(take));
          errors++;
        end
      end
    end
  end

  // transfers taken: rebuild names and check records in order
  logic [2047:0] name_bytes [16];
  int            name_length [16];
  int            next_word [16];
  int            record_index;
  longint        first_record_cycle;
  // a record sent ahead of its last word: found and not-a-ClientHello together
  logic          ahead_waiting;
  logic [3:0]    ahead_ctx;
  int            ahead_row;
  int            ahead_records;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_index <= 0;
      ahead_waiting <= 1'b0;
      ahead_records <= 0;
      for (int c = 0; c < 16; c++) begin
        name_bytes[c] <= '0;
        name_length[c] <= 0;
        next_word[c] <= 0;
      end
    end else if (take) begin
      if (ahead_waiting && (taken.record || taken.ctx != ahead_ctx)) begin
        $display("ERROR record %0d sent ahead is not followed by its last word", ahead_row);
        errors++;
      end
      if (!taken.record && ahead_waiting && taken.ctx == ahead_ctx) begin
        logic [2095:0] row;
        int want_length;
        int rest;
        row = expect_rows[ahead_row];
        want_length = int'(row[2055:2048]);
        rest = want_length - name_length[taken.ctx];
        if (int'(taken.meta[8:6]) != next_word[taken.ctx] || rest < 1 || rest > 31) begin
          $display("ERROR record %0d: last word index %0d after %0d of %0d bytes", ahead_row, taken.meta[8:6],
                   name_length[taken.ctx], want_length);
          errors++;
        end
        for (int b = 0; b < 32; b++) begin
          if (b >= rest && taken.data[8*b +: 8] != 8'd0) begin
            $display("ERROR record %0d: last word has nonzero byte %0d beyond its name", ahead_row, b);
            errors++;
            break;
          end
        end
        for (int b = 0; b < 255; b++) begin
          logic [7:0] seen;
          seen = (b < name_length[taken.ctx]) ? name_bytes[taken.ctx][8*b +: 8] : taken.data[8*(b - name_length[taken.ctx]) +: 8];
          if (b < want_length && seen != row[8*b +: 8]) begin
            $display("ERROR record %0d: name byte %0d is %h, expected %h", ahead_row, b, seen, row[8*b +: 8]);
            errors++;
            break;
          end
        end
        ahead_waiting <= 1'b0;
        name_length[taken.ctx] <= 0;
        next_word[taken.ctx] <= 0;
        name_bytes[taken.ctx] <= '0;
      end else if (!taken.record) begin
        int count;
        count = int'(taken.meta[5:0]);
        if (int'(taken.meta[8:6]) != next_word[taken.ctx] || count == 0 || count > 32 || (name_length[taken.ctx] % 32) != 0) begin
          $display("ERROR word ctx %0d index %0d count %0d at %0d bytes", taken.ctx, taken.meta[8:6], count, name_length[taken.ctx]);
          errors++;
        end
        for (int b = 0; b < 32; b++) begin
          if (b < count && name_length[taken.ctx] + b < 256) begin
            name_bytes[taken.ctx][8*(name_length[taken.ctx] + b) +: 8] <= taken.data[8*b +: 8];
          end
          if (b >= count && taken.data[8*b +: 8] != 8'd0) begin
            $display("ERROR word ctx %0d has nonzero byte %0d beyond its count", taken.ctx, b);
            errors++;
          end
        end
        name_length[taken.ctx] <= name_length[taken.ctx] + count;
        next_word[taken.ctx] <= next_word[taken.ctx] + 1;
      end else begin
        logic [2095:0] row;
        int want_length;
        int carried;
        logic ahead;
        logic [7:0] status;
        row = expect_rows[record_index];
        want_length = int'(row[2055:2048]);
        ahead = taken.meta[16 + sni_pkg::ST_FOUND] && taken.meta[16 + sni_pkg::ST_NOT_CH];
        status = taken.meta[23:16] & ~(8'(ahead) << sni_pkg::ST_NOT_CH);
        if (record_index >= records) begin
          $display("ERROR extra record ctx %0d handle %h status %h", taken.ctx, taken.meta[15:0], taken.meta[23:16]);
          errors++;
        end else begin
          if (taken.ctx != row[2091:2088] || taken.slot != row[2080] || taken.meta[15:0] != row[2079:2064]
              || status != row[2063:2056] || int'(taken.meta[31:24]) != want_length) begin
            $display("ERROR record %0d: ctx %0d/%0d slot %0d/%0d handle %h/%h status %h/%h length %0d/%0d",
                     record_index, taken.ctx, row[2091:2088], taken.slot, row[2080], taken.meta[15:0], row[2079:2064],
                     taken.meta[23:16], row[2063:2056], taken.meta[31:24], want_length);
            errors++;
          end
          // the record carries the bytes past the name's last full word, or the second-to-last word when
          // it is sent ahead, and the last word follows it
          carried = want_length - name_length[taken.ctx];
          if (ahead && (carried <= 32 || carried >= 64 || (name_length[taken.ctx] % 32) != 0)) begin
            $display("ERROR record %0d: sent ahead with %0d of %0d name bytes in words", record_index,
                     name_length[taken.ctx], want_length);
            errors++;
          end
          if (ahead) begin
            carried = 32;
          end else if (taken.slot && (carried < 0 || carried > 32 || (name_length[taken.ctx] % 32) != 0)) begin
            $display("ERROR record %0d: %0d name bytes arrived in words, %0d expected in all", record_index, name_length[taken.ctx], want_length);
            errors++;
          end
          for (int b = 0; b < 32; b++) begin
            if (taken.slot && b >= carried && taken.data[8*b +: 8] != 8'd0) begin
              $display("ERROR record %0d has nonzero byte %0d beyond its name", record_index, b);
              errors++;
              break;
            end
          end
          for (int b = 0; b < 255; b++) begin
            logic [7:0] seen;
            seen = (b < name_length[taken.ctx]) ? name_bytes[taken.ctx][8*b +: 8] : taken.data[8*(b - name_length[taken.ctx]) +: 8];
            if (taken.slot && b < want_length && b < name_length[taken.ctx] + carried && seen != row[8*b +: 8]) begin
              $display("ERROR record %0d: name byte %0d is %h, expected %h", record_index, b, seen, row[8*b +: 8]);
              errors++;
              break;
            end
          end
        end
        if (first_record_cycle < 0) begin
          first_record_cycle = cycle;
        end
        record_index <= record_index + 1;
        if (ahead) begin
          for (int b = 0; b < 32; b++) begin
            name_bytes[taken.ctx][8*(name_length[taken.ctx] + b) +: 8] <= taken.data[8*b +: 8];
          end
          name_length[taken.ctx] <= name_length[taken.ctx] + 32;
          next_word[taken.ctx] <= next_word[taken.ctx] + 1;
          ahead_waiting <= 1'b1;
          ahead_records <= ahead_records + 1;
          ahead_ctx <= taken.ctx;
          ahead_row <= record_index;
        end else if (taken.slot) begin
          name_length[taken.ctx] <= 0;
          next_word[taken.ctx] <= 0;
          name_bytes[taken.ctx] <= '0;
        end
      end
    end
  end

  // producer: credits, gaps, and no open of a context still in use
  int  credits;
  int  sent;
  int  gap;
  logic busy [16];
  int  closes_sent;
  int  closes_seen;
  longint first_sent_cycle;
  longint last_sent_cycle;
  longint last_data_cycle;
  longint record_seen_cycle;
  int  blocked_cycles;
  int  hold_cycles;
  int  full_cycles;

  always_comb begin
    logic [295:0] row;
    row = stim[sent];
    iq_valid = 1'b0;
    iq_kind = row[286:284];
    iq_ctx = row[283:280];
    iq_handle = row[279:264];
    iq_count = row[261:256];
    iq_data = row[255:0];
    if (core_rst_n && sent < entries && gap == 0 && credits > 0) begin
      if (!(row[286:284] == IQ_OPEN && busy[row[283:280]])) begin
        iq_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= IQ_DEPTH;
      sent <= 0;
      gap <= int'(stim[0][295:288]);
      closes_sent <= 0;
      closes_seen <= 0;
      blocked_cycles <= 0;
      hold_cycles <= 0;
      full_cycles <= 0;
      for (int c = 0; c < 16; c++) begin
        busy[c] <= 1'b0;
      end
    end else begin
      credits <= credits - ((iq_valid && iq_kind != IQ_OPEN) ? 1 : 0) + int'(iq_credit);
      if (gap > 0) begin
        gap <= gap - 1;
      end
      if (sent < entries && gap == 0 && !iq_valid) begin
        blocked_cycles <= blocked_cycles + 1;
      end
      if (sent < entries && dut_walker.hold) begin
        hold_cycles <= hold_cycles + 1;
      end
      if (sent < entries && !name_ready) begin
        full_cycles <= full_cycles + 1;
      end
      if (iq_valid) begin
        if (first_sent_cycle < 0) begin
          first_sent_cycle = cycle;
        end
        last_sent_cycle = cycle;
        if (iq_kind == IQ_DATA) begin
          last_data_cycle = cycle;
        end
        sent <= sent + 1;
        gap <= int'(stim[sent + 1][295:288]);
        if (iq_kind == IQ_OPEN) begin
          busy[iq_ctx] <= 1'b1;
        end
        if (iq_kind == IQ_CLOSE || iq_kind == IQ_TIMEOUT) begin
          closes_sent <= closes_sent + 1;
        end
      end
      if (close_done) begin
        busy[close_done_ctx] <= 1'b0;
        closes_seen <= closes_seen + 1;
      end
      if (credits > IQ_DEPTH) begin
        $display("ERROR credit count %0d above the queue depth", credits);
        errors++;
      end
    end
  end

  int debug;
  initial begin
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (debug > 1) begin
      $dumpfile("walker_tb.vcd");
      $dumpvars(0, walker_tb);
    end
  end

  always_ff @(posedge core_clk) begin
    if (debug != 0) begin
      if (iq_valid) $display("%0d iq kind %0d ctx %0d count %0d", cycle, iq_kind, iq_ctx, iq_count);
      if (nm_valid) $display("%0d nm ctx %0d count %0d data %h", cycle, nm_ctx, nm_count, nm_data);
      if (rec_valid) $display("%0d rec ctx %0d slot %0d handle %h status %h", cycle, rec_ctx, rec_slot, rec_handle, rec_status);
      if (close_done) $display("%0d close_done ctx %0d", cycle, close_done_ctx);
      if (take) $display("%0d res record %0d ctx %0d meta %h", cycle, res_record, res_ctx, res_meta);
    end
  end

  // control outputs must be known from the first cycle after reset
  always_ff @(posedge core_clk) begin
    if (core_rst_n && $isunknown({iq_credit, close_done, nm_valid, rec_valid, ev_record, name_ready, res_valid, res_seq})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (res_valid && res_record && record_seen_cycle < 0 && sent == entries && last_data_cycle >= 0) begin
      record_seen_cycle = cycle;
    end
  end

  initial begin
    string stim_file;
    string expect_file;
    int limit;
    errors = 0;
    cycle = 0;
    first_sent_cycle = -1;
    last_sent_cycle = -1;
    last_data_cycle = -1;
    record_seen_cycle = -1;
    first_record_cycle = -1;
    if (!$value$plusargs("stim=%s", stim_file)) stim_file = "stim.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "expect.hex";
    if (!$value$plusargs("grant=%d", grant_mode)) grant_mode = 0;
    if (!$value$plusargs("entries=%d", entries)) entries = 0;
    if (!$value$plusargs("records=%d", records)) records = 0;
    $readmemh(stim_file, stim, 0, entries - 1);
    if (records > 0) begin
      $readmemh(expect_file, expect_rows, 0, records - 1);
    end
    repeat (70) @(posedge core_clk);
    core_rst_n = 1'b1;
    limit = 200 + entries * 40;
    while (limit > 0 && !(sent == entries && record_index == records && closes_seen == closes_sent && credits == IQ_DEPTH)) begin
      @(posedge core_clk);
      limit--;
    end
    repeat (20) @(posedge core_clk);
    if (limit == 0) begin
      $display("ERROR timeout: sent %0d of %0d, records %0d of %0d, closes %0d of %0d, credits %0d",
               sent, entries, record_index, records, closes_seen, closes_sent, credits);
      errors++;
    end
    if (record_index != records) begin
      $display("ERROR %0d records seen, %0d expected", record_index, records);
      errors++;
    end
    $display("FIGURE walker_entries %0d", entries);
    $display("FIGURE walker_entry_cycles %0d", last_sent_cycle - first_sent_cycle + 1);
    $display("FIGURE walker_blocked_cycles %0d", blocked_cycles);
    $display("FIGURE walker_hold_cycles %0d", hold_cycles);
    $display("FIGURE walker_ahead_records %0d", ahead_records);
    $display("FIGURE walker_name_full_cycles %0d", full_cycles);
    $display("FIGURE walker_entries_per_kcycle %0d", (1000 * entries) / (last_sent_cycle - first_sent_cycle + 1));
    $display("FIGURE walker_latency_cycles %0d", record_seen_cycle - last_data_cycle);
    if (errors == 0) begin
      $display("WALKER PASS");
    end else begin
      $display("WALKER FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
