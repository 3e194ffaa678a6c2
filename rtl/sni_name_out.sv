module sni_name_out (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          bist_hold,
  input  logic                          record_valid,
  input  logic [15:0]                   record_handle,
  input  logic [7:0]                    record_status,
  input  logic [7:0]                    record_length,
  input  logic [1:0]                    record_lane,
  input  logic                          words_ready,
  input  logic                          arrive_valid,
  input  logic [63:0]                   arrive_header,
  input  logic                          word_valid,
  input  logic                          word_held,
  input  logic [sni_pkg::BEAT_BITS-1:0] word_data,
  input  logic [63:0]                   word_fresh,
  output logic                          word_pop,
  output logic                          record_start,
  output logic                          record_done,
  output logic                          name_valid,
  input  logic                          name_ready,
  output logic [63:0]                   name_data,
  output logic                          name_last,
  output logic                          out_idle,
  output logic                          ev_record_out
);

  logic        out_valid;
  logic        out_load;
  logic        out_ready;
  logic        accepted;
  logic [63:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        in_record;
  logic [7:0]  length;
  logic [4:0]  chunk_index;
  logic [5:0]  chunk_total;
  logic        chunk_last;
  logic        start;
  logic        start_arrive;
  logic [7:0]  start_length;
  logic        chunk_load;
  logic [63:0] chunk;
  logic [63:0] chunk_mask;
  logic [63:0] header;

  // output handshake through a skid register: name_ready reaches only the skid register's valid flag
  // and record_done, and the output register moves on whenever the skid register is empty, since its word
  // is then either taken or parked there
  assign name_valid = (skid_valid | out_valid) & core_rst_n;
  assign name_data = skid_valid ? skid_data : out_data;
  assign name_last = skid_valid ? skid_last : out_last;
  assign accepted = name_valid & name_ready;
  assign out_ready = ~skid_valid;
  assign out_load = ~out_valid | out_ready;

  // next item, a header between records or eight bytes of the name
  // a header leaves only when the name's first store word is read or being read, so the
  // name words follow it without a gap
  assign start = ~in_record & record_valid & ((record_length == 8'd0) | words_ready) & ~bist_hold & out_load;
  assign start_arrive = ~in_record & arrive_valid & ~bist_hold & out_load;
  assign start_length = start_arrive ? arrive_header[31:24] : record_length;
  assign record_start = start | start_arrive;
  assign chunk_total = 6'(({1'b0, length} + 9'd7) >> 3);
  assign chunk_last = 6'(chunk_index) == chunk_total - 6'd1;
  assign chunk_load = in_record & word_valid & out_load;
  assign word_pop = chunk_load & ((chunk_index[1:0] == 2'd3) | chunk_last);
  assign out_idle = ~in_record & ~out_valid & ~skid_valid;

  assign header = {30'd0, record_lane, record_length, record_status, record_handle};

  // a word still on the store's output is at its first chunk
  always_comb begin
    chunk_mask = '1;
    if (chunk_last && length[2:0] != 3'd0) begin
      for (int k = 0; k < 8; k++) begin
        if (3'(k) >= length[2:0]) begin
          chunk_mask[8*k +: 8] = 8'd0;
        end
      end
    end
    chunk = (word_held ? word_data[64*chunk_index[1:0] +: 64] : word_fresh) & chunk_mask;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      in_record <= 1'b0;
      length <= '0;
      chunk_index <= '0;
      record_done <= 1'b0;
    end else begin
      if (record_start) begin
        out_valid <= 1'b1;
        out_data <= start_arrive ? arrive_header : header;
        out_last <= start_length == 8'd0;
        in_record <= start_length != 8'd0;
        length <= start_length;
        chunk_index <= '0;
      end else if (chunk_load) begin
        out_valid <= 1'b1;
        out_data <= chunk;
        out_last <= chunk_last;
        in_record <= ~chunk_last;
        chunk_index <= chunk_index + 1'b1;
      end else if (out_load) begin
        out_valid <= 1'b0;
      end
      record_done <= accepted & name_last;
    end
  end

  // the skid register takes the output register's word when the port does not
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (name_ready) begin
          skid_valid <= 1'b0;
        end
      end else if (out_valid && !name_ready) begin
        skid_valid <= 1'b1;
      end
      // the word is copied whenever the skid register is free, so that name_ready enables no data bit
      if (!skid_valid && out_valid) begin
        skid_data <= out_data;
        skid_last <= out_last;
      end
    end
  end

  assign ev_record_out = record_done;

endmodule
