module sni_lane_name
  import sni_lane_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS,
  parameter int RESULT_CREDITS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         nm_valid,
  input  logic [3:0]   nm_ctx,
  input  logic [255:0] nm_data,
  input  logic [5:0]   nm_count,
  input  logic         rec_valid,
  input  logic [3:0]   rec_ctx,
  input  logic         rec_slot,
  input  logic [15:0]  rec_handle,
  input  logic [7:0]   rec_status,
  output logic         name_ready,

  output logic         res_valid,
  output logic         res_seq,
  output logic         res_record,
  output logic [3:0]   res_ctx,
  output logic         res_slot,
  output logic [255:0] res_data,
  output logic [31:0]  res_meta,
  input  logic         res_grant
);

  localparam int RECORDS = 3;
  localparam int RW = $clog2(RECORDS);
  localparam int RECORD_BITS = 4 + 1 + 8 + 8 + 16;

  // partial word of each flow's name; fragments arrive already at their byte position
  logic [CONTEXT_COUNT-1:0][247:0] word_table;
  logic [CONTEXT_COUNT-1:0][4:0]   fill_table;
  logic [CONTEXT_COUNT-1:0][2:0]   index_table;
  logic [CONTEXT_COUNT-1:0][7:0]   total_table;

  // records wait here until their flow's last word has left
  logic [RECORDS-1:0][RECORD_BITS-1:0] record_item;
  logic [RW-1:0]          record_read;
  logic [1:0]             record_fill;
  logic [RW-1:0]          record_write;
  logic [RECORD_BITS-1:0] record_head;
  logic                   record_direct;
  logic                   record_present;
  logic [3:0]             record_ctx;
  logic                   record_slot;
  logic [7:0]             total_rec;

  // an empty queue lets a new record act as its head in the cycle it arrives
  assign total_rec = total_table[rec_ctx] + (nm_valid ? 8'(nm_count) : 8'd0);
  assign record_direct = (record_fill == 2'd0);
  assign record_head = record_direct ? {rec_ctx, rec_slot, (rec_slot ? total_rec : 8'd0), rec_status, rec_handle}
                                     : record_item[record_read];
  assign record_present = record_direct ? rec_valid : 1'b1;
  assign record_ctx = record_head[RECORD_BITS-1 -: 4];
  assign record_slot = record_head[RECORD_BITS-5];

  // one word port, shared by fragments and the record that takes the last word
  logic [3:0]   ctx;
  logic [255:0] word_now;
  logic [4:0]   fill_now;
  logic [2:0]   index_now;
  logic [5:0]   count_now;
  logic [5:0]   reach;
  logic [255:0] merged;
  logic [255:0] spill;
  logic         word_full;

  assign ctx = nm_valid ? nm_ctx : record_ctx;
  // a partial word never holds its last byte, because 32 bytes leave at once
  assign word_now = {8'd0, word_table[ctx]};
  assign fill_now = fill_table[ctx];
  assign index_now = index_table[ctx];
  assign count_now = nm_valid ? nm_count : 6'd0;

  always_comb begin
    reach = {1'b0, fill_now} + count_now;
    for (int b = 0; b < 32; b++) begin
      if (b < int'(fill_now)) begin
        merged[8*b +: 8] = word_now[8*b +: 8];
      end else if (b < int'(reach)) begin
        merged[8*b +: 8] = nm_data[8*b +: 8];
      end else begin
        merged[8*b +: 8] = 8'd0;
      end
      spill[8*b +: 8] = (b + 32 < int'(reach)) ? nm_data[8*b +: 8] : 8'd0;
    end
    word_full = nm_valid && (reach >= 6'd32);
  end

  always_ff @(posedge core_clk) begin
    if (nm_valid) begin
      word_table[nm_ctx] <= word_full ? spill[247:0] : merged[247:0];
    end
  end

  // full words waiting for the output register, oldest first
  logic [1:0]   waiting;
  logic         waiting_read;
  logic [1:0][3:0] word_ctx;
  logic [1:0][255:0] word_data;
  logic [1:0][2:0] word_index;

  // output: waiting word, new full word, then the head record, which carries its flow's last word
  logic        out_free;
  logic        send_waiting;
  logic        send_full;
  logic        keep_full;
  logic        carry_full;
  logic        ahead;
  logic        tail_sure;
  logic        record_ready;
  logic        send_record;
  logic        record_new;
  logic        port_free;
  logic [1:0]  record_fill_next;
  logic [1:0]  waiting_next;

  // one credit for each entry of the store's result buffer, back with each grant
  logic [2:0] credits;

  // a fragment that ends the name exactly on a word boundary leaves with its record
  assign out_free = (credits != 3'd0) || res_grant;
  assign carry_full = word_full && (reach == 6'd32) && record_direct && rec_valid && out_free && (waiting == 2'd0);

  // A fragment that fills a word and spills past it in the record's own cycle sends the record first,
  // carrying the full word, and the partial last word as the next transfer. This saves the record a
  // cycle on the result bus. The last word waits only for a credit, which the record's own grant
  // returns at the latest, and the store counts on that to keep the name stream free of gaps.
  assign ahead = word_full && (reach > 6'd32) && record_direct && rec_valid && rec_slot && rec_status[sni_pkg::ST_FOUND] &&
                 (rec_ctx == nm_ctx) && out_free && (waiting == 2'd0);
  assign tail_sure = (credits >= 3'd2) || ((credits == 3'd1) && res_grant);

  assign send_waiting = out_free && (waiting != 2'd0);
  assign send_full = out_free && (waiting == 2'd0) && word_full && !carry_full && !ahead;
  assign keep_full = word_full && !send_full && !carry_full && !ahead;
  assign record_ready = record_present && (waiting == 2'd0) && (!word_full || carry_full || ahead);
  assign port_free = !nm_valid || record_direct;
  assign send_record = out_free && record_ready && port_free;

  assign record_new = rec_valid && !(record_direct && send_record);
  assign record_fill_next = record_fill + 2'(record_new) - 2'(send_record && !record_direct);
  assign waiting_next = waiting + 2'(keep_full) + 2'(ahead) - 2'(send_waiting);
  assign record_write = RW'((int'(record_read) + int'(record_fill)) % RECORDS);

  // ready is registered, so it leaves room for what may arrive in each of the next two cycles
  // the last word left behind by a record sent ahead takes no room when a credit is sure for it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      name_ready <= 1'b0;
    end else begin
      name_ready <= ((waiting_next == 2'd0) || (ahead && tail_sure)) && (record_fill_next < 2'(RECORDS - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting <= '0;
      waiting_read <= 1'b0;
    end else begin
      waiting <= waiting_next;
      waiting_read <= waiting_read ^ send_waiting;
    end
  end

  always_ff @(posedge core_clk) begin
    if (keep_full || ahead) begin
      word_ctx[waiting_read ^ waiting[0]] <= nm_ctx;
      word_data[waiting_read ^ waiting[0]] <= ahead ? spill : merged;
      word_index[waiting_read ^ waiting[0]] <= ahead ? index_now + 3'd1 : index_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_new) begin
      record_item[record_write] <= {rec_ctx, rec_slot, (rec_slot ? total_rec : 8'd0), rec_status, rec_handle};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        fill_table[c] <= '0;
        index_table[c] <= '0;
        total_table[c] <= '0;
      end
    end else begin
      if (nm_valid) begin
        fill_table[nm_ctx] <= reach[4:0];
        index_table[nm_ctx] <= (reach >= 6'd32) ? index_now + 3'd1 : index_now;
        total_table[nm_ctx] <= total_table[nm_ctx] + 8'(nm_count);
      end
      if (send_record && record_slot) begin
        fill_table[record_ctx] <= '0;
        index_table[record_ctx] <= '0;
        total_table[record_ctx] <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_read <= '0;
      record_fill <= '0;
      res_valid <= 1'b0;
      res_seq <= 1'b0;
      credits <= 3'(RESULT_CREDITS);
    end else begin
      if (send_record && !record_direct) begin
        record_read <= RW'((int'(record_read) + 1) % RECORDS);
      end
      record_fill <= record_fill_next;
      res_valid <= send_waiting || send_full || send_record;
      if (send_waiting || send_full || send_record) begin
        res_seq <= !res_seq;
      end
      credits <= credits + 3'(res_grant) - 3'(send_waiting || send_full || send_record);
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_waiting) begin
      res_record <= 1'b0;
      res_ctx <= word_ctx[waiting_read];
      res_slot <= 1'b0;
      res_data <= word_data[waiting_read];
      res_meta <= {23'd0, word_index[waiting_read], 6'd32};
    end else if (send_full) begin
      res_record <= 1'b0;
      res_ctx <= nm_ctx;
      res_slot <= 1'b0;
      res_data <= merged;
      res_meta <= {23'd0, index_now, 6'd32};
    end else if (send_record) begin
      res_record <= 1'b1;
      res_ctx <= record_ctx;
      res_slot <= record_slot;
      res_data <= merged;
      res_meta <= record_head[31:0] | (32'(ahead) << (16 + sni_pkg::ST_NOT_CH));
    end
  end

endmodule
