module sni_stage (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic                            beat_valid,
  input  logic [1:0]                      beat_lane,
  input  logic [sni_pkg::BEAT_BITS-1:0]   beat_data,
  input  logic [sni_pkg::SIDE_BITS-1:0]   beat_side,
  output logic                            beat_stall,
  input  logic [sni_pkg::LANES-1:0]       disp_credit,
  output logic [1:0]                      bank_ce,
  output logic [1:0]                      bank_we,
  output logic [15:0]                     bank_addr,
  output logic [sni_pkg::BEAT_BITS-1:0]   bank_wdata,
  input  logic [2*sni_pkg::BEAT_BITS-1:0] bank_rdata,
  output logic [1:0]                      read_valid,
  output logic [3:0]                      read_lane,
  output logic [2*sni_pkg::BEAT_BITS-1:0] read_data,
  output logic [2*sni_pkg::SIDE_BITS-1:0] read_side,
  output logic [sni_pkg::LANES-1:0]       bypass
);

  import sni_pkg::*;

  // 128 beats a lane, beat i in bank i mod 2 at word {lane, i[6:1]}
  localparam int INDEX_BITS = 7;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 2;
  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  logic [15:0] beat_handle;
  logic [31:0] beat_sequence;
  logic [5:0]  beat_length;
  logic        beat_first;
  logic        beat_last;

  assign beat_handle = beat_side[SIDE_HANDLE_LSB +: 16];
  assign beat_sequence = beat_side[SIDE_SEQ_LSB +: 32];
  assign beat_length = beat_side[SIDE_LEN_LSB +: 6];
  assign beat_first = beat_side[SIDE_FIRST];
  assign beat_last = beat_side[SIDE_LAST];

  // ring and segment state per lane
  logic [LANES-1:0][INDEX_BITS:0]     count;
  logic [LANES-1:0][INDEX_BITS-1:0]   write_index;
  logic [LANES-1:0][INDEX_BITS-1:0]   read_index;
  logic [LANES-1:0][CREDIT_BITS-1:0]  credits;
  logic [LANES-1:0][SEGMENT_BITS-1:0] segment_head;
  logic [LANES-1:0][SEGMENT_BITS-1:0] segment_tail;
  logic [LANES-1:0][SEGMENT_BITS:0]   segment_used;
  logic [LANES-1:0][INDEX_BITS-1:0]   segment_offset;

  // segment descriptors
  logic [15:0] desc_handle [LANES][SEGMENTS];
  logic [31:0] desc_sequence [LANES][SEGMENTS];
  logic        desc_first [LANES][SEGMENTS];
  logic        desc_open [LANES][SEGMENTS];
  logic        desc_close [LANES][SEGMENTS];
  logic [INDEX_BITS-1:0] desc_count [LANES][SEGMENTS];
  logic        desc_closed [LANES][SEGMENTS];
  logic [5:0]  desc_last_length [LANES][SEGMENTS];

  // write side
  logic                  write;
  logic                  write_bank;
  logic [LANES-1:0]      empty;
  logic [LANES-1:0]      has_credit;
  logic [LANES-1:0]      selected;
  logic [LANES-1:0]      read_last;
  logic [LANES-1:0]      store;
  logic [LANES-1:0]      alloc;
  logic [LANES-1:0]      extend;
  logic [1:0]            bank_busy;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      empty[l] = count[l] == '0;
      has_credit[l] = credits[l] != '0;
    end
  end

  // a descriptor covers at most 127 beats, so a long segment that never lets its ring
  // empty moves on to a new descriptor, and only then may wait for one
  logic [LANES-1:0] tail_full;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tail_full[l] = desc_count[l][segment_tail[l] - 1'b1] == '1;
    end
  end

  assign beat_stall = beat_valid & (count[beat_lane][INDEX_BITS] | (segment_used[beat_lane][SEGMENT_BITS] & (beat_first | tail_full[beat_lane])));
  assign write = beat_valid & ~beat_stall;
  assign write_bank = write_index[beat_lane][0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      selected[l] = write & (beat_lane == 2'(l));
      bypass[l] = selected[l] & empty[l] & has_credit[l] & ~read_last[l];
      store[l] = selected[l] & ~bypass[l];
      alloc[l] = store[l] & (empty[l] | beat_first | tail_full[l]);
      extend[l] = store[l] & ~alloc[l];
    end
    bank_busy[0] = write & ~write_bank;
    bank_busy[1] = write & write_bank;
  end

  // read arbitration, one read a bank, round robin over lanes
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] request [2];
  logic [LANES-1:0] grant [2];
  logic [1:0]       grant_lane [2];
  logic [1:0]       grant_any;
  logic [1:0][1:0] round_robin;
  logic [LANES-1:0] read;
  logic [LANES-1:0] take;

  function automatic logic [LANES-1:0] pick(input logic [LANES-1:0] requests, input logic [1:0] start);
    logic [LANES-1:0] result;
    logic             found;
    logic [1:0]       index;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      index = start + 2'(i);
      if (requests[index] && !found) begin
        result[index] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        eligible[l] = ~empty[l] & has_credit[l];
        request[b][l] = eligible[l] & (read_index[l][0] == 1'(b)) & ~bank_busy[b];
      end
      grant[b] = pick(request[b], round_robin[b]);
      grant_any[b] = |request[b];
      grant_lane[b] = {grant[b][3] | grant[b][2], grant[b][3] | grant[b][1]};
    end
    read = grant[0] | grant[1];
    take = read | bypass;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      round_robin[0] <= '0;
      round_robin[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_any[b]) begin
          round_robin[b] <= grant_lane[b] + 2'd1;
        end
      end
    end
  end

  // bank ports
  always_comb begin
    bank_wdata = beat_data;
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = bank_busy[b] | grant_any[b];
      bank_we[b] = bank_busy[b];
      if (bank_busy[b]) begin
        bank_addr[8*b +: 8] = {beat_lane, write_index[beat_lane][INDEX_BITS-1:1]};
      end else begin
        bank_addr[8*b +: 8] = {grant_lane[b], read_index[grant_lane[b]][INDEX_BITS-1:1]};
      end
    end
  end

  // segment bookkeeping
  logic [LANES-1:0]        head_done;
  logic [LANES-1:0]        segment_free;
  logic [SEGMENT_BITS-1:0] last_segment [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      last_segment[l] = segment_tail[l] - 1'b1;
      head_done[l] = (segment_offset[l] + 1'b1 == desc_count[l][segment_head[l]]) & ~(extend[l] & (segment_used[l] == 1));
      segment_free[l] = read[l] & head_done[l];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        count[l] <= '0;
        write_index[l] <= '0;
        read_index[l] <= '0;
        credits[l] <= CREDIT_BITS'(LANE_CREDITS);
        segment_head[l] <= '0;
        segment_tail[l] <= '0;
        segment_used[l] <= '0;
        segment_offset[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        count[l] <= count[l] + (INDEX_BITS+1)'(store[l]) - (INDEX_BITS+1)'(read[l]);
        if (selected[l]) begin
          write_index[l] <= write_index[l] + 1'b1;
        end
        if (take[l]) begin
          read_index[l] <= read_index[l] + 1'b1;
        end
        credits[l] <= credits[l] - CREDIT_BITS'(take[l]) + CREDIT_BITS'(disp_credit[l]);
        if (alloc[l]) begin
          segment_tail[l] <= segment_tail[l] + 1'b1;
        end
        if (segment_free[l]) begin
          segment_head[l] <= segment_head[l] + 1'b1;
          segment_offset[l] <= '0;
        end else if (read[l]) begin
          segment_offset[l] <= segment_offset[l] + 1'b1;
        end
        segment_used[l] <= segment_used[l] + (SEGMENT_BITS+1)'(alloc[l]) - (SEGMENT_BITS+1)'(segment_free[l]);
      end
    end
  end

  // descriptor fields that are written only when the segment is allocated
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
      logic gclk_desc;
      logic desc_new;
      logic desc_grow;

      assign desc_new = alloc[l] & (segment_tail[l] == SEGMENT_BITS'(s));
      assign desc_grow = extend[l] & (last_segment[l] == SEGMENT_BITS'(s));

      sni_clock_gate u_desc_gate (
        .clk(core_clk),
        .en(desc_new),
        .test_en(scan_en),
        .gclk(gclk_desc)
      );

      logic [15:0]         handle_q;
      logic [31:0]         sequence_q;
      logic                first_q;
      logic                open_q;
      logic                close_q;
      logic [INDEX_BITS-1:0] count_q;
      logic                closed_q;
      logic [5:0]          last_length_q;

      always_ff @(posedge gclk_desc) begin
        handle_q <= beat_handle;
        sequence_q <= beat_sequence;
        first_q <= beat_first;
        open_q <= beat_side[SIDE_OPEN];
        close_q <= beat_side[SIDE_CLOSE];
      end

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          count_q <= '0;
        end else if (desc_new) begin
          count_q <= INDEX_BITS'(1);
        end else if (desc_grow) begin
          count_q <= count_q + 1'b1;
        end
      end

      always_ff @(posedge core_clk) begin
        if (desc_new | desc_grow) begin
          closed_q <= beat_last;
          last_length_q <= beat_length;
        end
      end

      assign desc_handle[l][s] = handle_q;
      assign desc_sequence[l][s] = sequence_q;
      assign desc_first[l][s] = first_q;
      assign desc_open[l][s] = open_q;
      assign desc_close[l][s] = close_q;
      assign desc_count[l][s] = count_q;
      assign desc_closed[l][s] = closed_q;
      assign desc_last_length[l][s] = last_length_q;
    end
  end

  // sideband of the beat each lane would read next, rebuilt from its head descriptor
  logic [SIDE_BITS-1:0] lane_side [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [SEGMENT_BITS-1:0] s;
      logic                    is_first;
      logic                    is_last;
      s = segment_head[l];
      is_first = desc_first[l][s] & (segment_offset[l] == '0);
      is_last = desc_closed[l][s] & head_done[l];
      lane_side[l] = '0;
      lane_side[l][SIDE_HANDLE_LSB +: 16] = desc_handle[l][s];
      lane_side[l][SIDE_SEQ_LSB +: 32] = desc_sequence[l][s] + {20'd0, segment_offset[l], 5'd0};
      lane_side[l][SIDE_LEN_LSB +: 6] = is_last ? desc_last_length[l][s] : 6'd32;
      lane_side[l][SIDE_FIRST] = is_first;
      lane_side[l][SIDE_LAST] = is_last;
      lane_side[l][SIDE_OPEN] = desc_open[l][s];
      lane_side[l][SIDE_CLOSE] = desc_close[l][s];
    end
  end

  // read data leaves straight from the bank the cycle after the read, with its sideband from here
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 gclk_read;
    logic [SIDE_BITS-1:0] side_q;
    logic [1:0]           lane_q;

    sni_clock_gate u_read_gate (
      .clk(core_clk),
      .en(grant_any[b]),
      .test_en(scan_en),
      .gclk(gclk_read)
    );

    always_ff @(posedge gclk_read) begin
      side_q <= lane_side[grant_lane[b]];
      lane_q <= grant_lane[b];
    end

    assign read_side[SIDE_BITS*b +: SIDE_BITS] = side_q;
    assign read_lane[2*b +: 2] = lane_q;
  end

  assign read_data = bank_rdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= grant_any;
    end
  end

  // a bypassed beat reaches the dispatch bus a cycle before a read would, so it
  // waits behind a read of its lane issued in the previous cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_last <= '0;
    end else begin
      read_last <= read;
    end
  end

endmodule
