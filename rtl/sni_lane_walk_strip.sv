module sni_lane_walk_strip
  import sni_lane_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         advance,
  input  logic         open_valid,
  input  logic [3:0]   open_ctx,

  input  logic         head_valid,
  input  logic         head_data,
  input  logic [3:0]   head_ctx,
  input  logic [255:0] head_bytes,
  input  logic [5:0]   head_count,
  input  logic [31:0]  head_tail,
  input  logic [1:0]   head_close,
  input  logic         head_noctx,
  input  logic [15:0]  head_handle,

  output logic [3:0]   stage_ctx,

  output logic         chunk_valid,
  output logic         chunk_data,
  output logic [3:0]   chunk_ctx,
  output logic [255:0] chunk_bytes,
  output logic [5:0]   chunk_count,
  output logic [23:0]  chunk_offset,
  output logic         chunk_bad,
  output logic [1:0]   chunk_close,
  output logic         chunk_noctx,
  output logic [15:0]  chunk_handle
);

  // window: four bytes carried from the flow's previous entry, then the entry
  localparam int PW = 17;
  localparam logic [7:0] BEYOND = 8'h80;
  localparam logic [7:0] BAD = 8'hc0;
  localparam logic [PW-1:0] FIRST_HEADER = PW'(4);

  // record header tables
  logic [5:0]      head_bytes_valid;
  logic [32*8-1:0] step_one;
  logic [32*8-1:0] quarter_one;
  logic [32*4-1:0] follow_one;
  logic [31:0]     ending_one;

  assign head_bytes_valid = head_data ? head_count : 6'd0;

  sni_lane_walk_table #(.HEADER(5), .LENGTH_AT(3), .TAIL(4), .RECORD(1'b1)) u_table (
    .window  ({head_bytes, head_tail}),
    .count   (head_bytes_valid),
    .step    (step_one),
    .quarter (quarter_one),
    .follow  (follow_one),
    .ending  (ending_one)
  );

  logic            s1_valid;
  logic            s1_data;
  logic [3:0]      s1_ctx;
  logic [255:0]    s1_bytes;
  logic [5:0]      s1_count;
  logic [31:0]     s1_tail;
  logic [1:0]      s1_close;
  logic            s1_noctx;
  logic [15:0]     s1_handle;
  logic [32*8-1:0] s1_quarter;
  logic [32*4-1:0] s1_follow;
  logic [31:0]     s1_ending;

  // a close that follows its flow's last data entry into the pipeline leaves with that entry, as it
  // would have in the queue, so the close costs no cycle
  logic chase;

  assign chase = head_valid && !head_data && !head_noctx && (head_close != 2'd0)
              && s1_valid && s1_data && !s1_noctx && (s1_ctx == head_ctx) && (s1_close == 2'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= head_valid && !chase;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      s1_data <= head_data;
      s1_ctx <= head_ctx;
      s1_bytes <= head_bytes;
      s1_count <= head_bytes_valid;
      s1_tail <= head_tail;
      s1_close <= head_close;
      s1_noctx <= head_noctx;
      s1_handle <= head_handle;
      s1_quarter <= quarter_one;
      s1_follow <= follow_one;
      s1_ending <= ending_one;
    end
  end

  // exit of every chain start
  logic [32*8-1:0] leave_two;
  logic [8*4-1:0]  cross_low_two;
  logic [8*4-1:0]  cross_high_two;
  logic [16*5-1:0] cross_half_two;

  sni_lane_walk_exit u_exit (
    .quarter    (s1_quarter),
    .count      (s1_count),
    .leave      (leave_two),
    .cross_low  (cross_low_two),
    .cross_high (cross_high_two),
    .cross_half (cross_half_two)
  );

  // record state of each flow: next header position, or a skip still being resolved
  logic [CONTEXT_COUNT-1:0][PW-1:0] point_table;
  logic [CONTEXT_COUNT-1:0]         pending_table;
  logic [CONTEXT_COUNT-1:0]         stop_table;

  logic          resolve_valid;
  logic [3:0]    resolve_ctx;
  logic [PW-1:0] resolve_skip;
  logic [PW-1:0] resolved_point;

  // the resolved position of the waiting flow, ready before the context of the next entry is known
  assign resolved_point = point_table[resolve_ctx] + resolve_skip;

  logic            s2_valid;
  logic            s2_data;
  logic [3:0]      s2_ctx;
  logic [255:0]    s2_bytes;
  logic [5:0]      s2_count;
  logic [31:0]     s2_tail;
  logic [1:0]      s2_close;
  logic            s2_noctx;
  logic [15:0]     s2_handle;
  logic [32*8-1:0] s2_leave;
  logic [32*4-1:0] s2_follow;
  logic [31:0]     s2_ending;
  logic [8*4-1:0]  s2_cross_low;
  logic [8*4-1:0]  s2_cross_high;
  logic [16*5-1:0] s2_cross_half;
  logic [PW-1:0]   s2_point_read;
  logic            s2_pending_read;
  logic            s2_stop_read;
  logic            s2_forward;
  logic [PW-1:0]   point_written;
  logic            pending_written;
  logic            stop_written;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_forward <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_forward <= s2_valid && !s2_noctx && (s2_ctx == s1_ctx);
    end
  end

  // a skip resolved this cycle is added on the way into the stage
  always_ff @(posedge core_clk) begin
    if (advance) begin
      s2_data <= s1_data;
      s2_ctx <= s1_ctx;
      s2_bytes <= s1_bytes;
      s2_count <= s1_count;
      s2_tail <= s1_tail;
      s2_close <= chase ? head_close : s1_close;
      s2_noctx <= s1_noctx;
      s2_handle <= s1_handle;
      s2_leave <= leave_two;
      s2_follow <= s1_follow;
      s2_ending <= s1_ending;
      s2_cross_low <= cross_low_two;
      s2_cross_high <= cross_high_two;
      s2_cross_half <= cross_half_two;
      if (resolve_valid && (resolve_ctx == s1_ctx)) begin
        s2_point_read <= resolved_point;
        s2_pending_read <= 1'b0;
      end else begin
        s2_point_read <= point_table[s1_ctx];
        s2_pending_read <= pending_table[s1_ctx];
      end
      s2_stop_read <= stop_table[s1_ctx];
    end
  end

  // record loop: one lookup of the exit table
  logic [PW-1:0] point_now;
  logic          pending_now;
  logic          stop_now;
  logic          live;
  logic          header_here;
  logic [7:0]    exit_code;
  logic          resolve_here;
  logic [PW-1:0] point_next;
  logic          pending_next;
  logic          stop_next;
  logic          went_beyond;
  logic          bad_here;

  assign point_now = s2_forward ? point_written : s2_point_read;
  assign pending_now = s2_forward ? pending_written : s2_pending_read;
  assign stop_now = s2_forward ? stop_written : s2_stop_read;
  assign live = s2_valid && s2_data && !s2_noctx && !stop_now;
  assign header_here = !pending_now && (point_now < PW'(s2_count));
  assign exit_code = s2_leave[8*point_now[4:0] +: 8];
  assign resolve_here = resolve_valid && (resolve_ctx == s2_ctx);

  // a skip of 96 bytes or more leaves at least two entries without a header, which covers the resolve delay
  always_comb begin
    point_next = point_now;
    pending_next = pending_now;
    stop_next = stop_now;
    went_beyond = 1'b0;
    bad_here = 1'b0;
    if (pending_now) begin
      point_next = point_now - (live ? PW'(s2_count) : PW'(0)) + (resolve_here ? resolve_skip : PW'(0));
      pending_next = !resolve_here;
    end else if (live) begin
      if (!header_here) begin
        point_next = point_now - PW'(s2_count);
      end else if (exit_code == BAD) begin
        stop_next = 1'b1;
        bad_here = 1'b1;
      end else if (exit_code == BEYOND) begin
        point_next = '0;
        pending_next = 1'b1;
        went_beyond = 1'b1;
      end else begin
        point_next = PW'(exit_code[6:0]);
      end
    end
  end

  // chain members
  logic [31:0] member;
  logic [31:0] last;

  sni_lane_walk_member u_member (
    .start      (point_now[4:0]),
    .active     (live && header_here),
    .count      (s2_count),
    .follow     (s2_follow),
    .ending     (s2_ending),
    .cross_low  (s2_cross_low),
    .cross_high (s2_cross_high),
    .cross_half (s2_cross_half),
    .member     (member),
    .last       (last)
  );

  // header bytes, the start of a header cut by the entry end, and everything dropping a bad header
  logic [35:0] header_byte;
  logic [PW-1:0] exit_at;
  logic [31:0] keep;

  always_comb begin
    logic dropping;
    exit_at = (live && header_here) ? PW'(exit_code[6:0]) + PW'(s2_count) : point_now;
    header_byte = '0;
    for (int p = 0; p < 36; p++) begin
      for (int d = 0; d < 5; d++) begin
        if ((p - d >= 0) && (p - d < 32) && member[p - d]) begin
          header_byte[p] = 1'b1;
        end
      end
      if (!pending_now && !(header_here && exit_code[7]) && (exit_at <= PW'(p))) begin
        header_byte[p] = 1'b1;
      end
    end
    dropping = 1'b0;
    for (int p = 0; p < 32; p++) begin
      dropping = dropping || (bad_here && last[p]);
      if (dropping) begin
        header_byte[p] = 1'b1;
      end
    end
    for (int j = 0; j < 32; j++) begin
      keep[j] = (j < int'(s2_count)) && !stop_now && !header_byte[j+4] && !(dropping && (j >= 28));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        point_table[c] <= FIRST_HEADER;
        pending_table[c] <= 1'b0;
        stop_table[c] <= 1'b0;
      end
    end else begin
      if (advance && resolve_valid) begin
        point_table[resolve_ctx] <= resolved_point;
        pending_table[resolve_ctx] <= 1'b0;
      end
      if (advance && s2_valid && !s2_noctx) begin
        point_table[s2_ctx] <= point_next;
        pending_table[s2_ctx] <= pending_next;
        stop_table[s2_ctx] <= stop_next;
      end
      if (open_valid) begin
        point_table[open_ctx] <= FIRST_HEADER;
        pending_table[open_ctx] <= 1'b0;
        stop_table[open_ctx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      point_written <= point_next;
      pending_written <= pending_next;
      stop_written <= stop_next;
    end
  end

  logic         s3_valid;
  logic         s3_data;
  logic [3:0]   s3_ctx;
  logic [255:0] s3_bytes;
  logic [31:0]  s3_tail;
  logic [5:0]   s3_count;
  logic [31:0]  s3_keep;
  logic [31:0]  s3_last;
  logic         s3_beyond;
  logic         s3_bad;
  logic [1:0]   s3_close;
  logic         s3_noctx;
  logic [15:0]  s3_handle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_beyond <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_beyond <= s2_valid && went_beyond;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      s3_data <= s2_data;
      s3_ctx <= s2_ctx;
      s3_bytes <= s2_bytes;
      s3_tail <= s2_tail;
      s3_count <= s2_count;
      s3_keep <= keep;
      s3_last <= last;
      s3_bad <= bad_here;
      s3_close <= s2_close;
      s3_noctx <= s2_noctx;
      s3_handle <= s2_handle;
    end
  end

  assign stage_ctx = s3_ctx;

  // long skip of the last header, in the coordinates of the flow's next entry
  logic [287:0]  window_three;
  logic [15:0]   last_length;
  logic [4:0]    last_at;
  logic [PW-1:0] skip_three;

  assign window_three = {s3_bytes, s3_tail};

  always_comb begin
    last_length = '0;
    last_at = '0;
    for (int p = 0; p < 32; p++) begin
      if (s3_last[p]) begin
        last_length = last_length | {window_three[8*(p+3) +: 8], window_three[8*(p+4) +: 8]};
        last_at = last_at | 5'(p);
      end
    end
    skip_three = PW'(last_length) + PW'($signed(7'(last_at) + 7'd5 - 7'(s3_count)));
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      resolve_valid <= 1'b0;
    end else if (advance) begin
      resolve_valid <= s3_valid && s3_beyond;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      resolve_ctx <= s3_ctx;
      resolve_skip <= skip_three;
    end
  end

  // compaction: each kept byte moves down by the count of dropped bytes before it
  logic [7:0] lane_byte [6][32];
  logic [4:0] lane_shift [6][32];
  logic       lane_live [6][32];
  logic [5:0] payload_count;
  logic [23:0] offset_now;
  logic [CONTEXT_COUNT-1:0][23:0] handshake_offset;
  logic [255:0] packed_bytes;

  always_comb begin
    logic [5:0] dropped;
    dropped = '0;
    for (int j = 0; j < 32; j++) begin
      lane_byte[0][j] = s3_bytes[8*j +: 8];
      lane_shift[0][j] = dropped[4:0];
      lane_live[0][j] = s3_keep[j];
      dropped = dropped + {5'd0, !s3_keep[j]};
    end
    for (int b = 0; b < 5; b++) begin
      for (int p = 0; p < 32; p++) begin
        lane_byte[b+1][p] = 8'd0;
        lane_shift[b+1][p] = 5'd0;
        lane_live[b+1][p] = 1'b0;
        if (lane_live[b][p] && !lane_shift[b][p][b]) begin
          lane_byte[b+1][p] = lane_byte[b][p];
          lane_shift[b+1][p] = lane_shift[b][p];
          lane_live[b+1][p] = 1'b1;
        end
        if ((p + (1 << b) < 32) && lane_live[b][p + (1 << b)] && lane_shift[b][p + (1 << b)][b]) begin
          lane_byte[b+1][p] = lane_byte[b][p + (1 << b)];
          lane_shift[b+1][p] = lane_shift[b][p + (1 << b)];
          lane_live[b+1][p] = 1'b1;
        end
      end
    end
    for (int p = 0; p < 32; p++) begin
      packed_bytes[8*p +: 8] = lane_byte[5][p];
    end
    payload_count = '0;
    for (int j = 0; j < 32; j++) begin
      payload_count = payload_count + {5'd0, s3_keep[j]};
    end
  end

  assign offset_now = handshake_offset[s3_ctx];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        handshake_offset[c] <= '0;
      end
    end else begin
      if (advance && s3_valid && s3_data) begin
        handshake_offset[s3_ctx] <= offset_now + 24'(payload_count);
      end
      if (open_valid) begin
        handshake_offset[open_ctx] <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      chunk_data <= s3_data;
      chunk_ctx <= s3_ctx;
      chunk_bytes <= packed_bytes;
      chunk_count <= payload_count;
      chunk_offset <= offset_now;
      chunk_bad <= s3_bad;
      chunk_close <= s3_close;
      chunk_noctx <= s3_noctx;
      chunk_handle <= s3_handle;
    end
  end

endmodule
