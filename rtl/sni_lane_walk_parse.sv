module sni_lane_walk_parse
  import sni_pkg::*;
  import sni_lane_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         accept,
  input  logic         name_ready,
  output logic         hold,

  input  logic         open_valid,
  input  logic [3:0]   open_ctx,
  input  logic [15:0]  open_handle,

  input  logic [3:0]   stage_ctx,

  input  logic         chunk_valid,
  input  logic         chunk_data,
  input  logic [3:0]   chunk_ctx,
  input  logic [255:0] chunk_bytes,
  input  logic [5:0]   chunk_count,
  input  logic [23:0]  chunk_offset,
  input  logic         chunk_bad,
  input  logic [1:0]   chunk_close,
  input  logic         chunk_noctx,
  input  logic [15:0]  chunk_handle,

  output logic         close_done,
  output logic [3:0]   close_done_ctx,
  output logic         nm_valid,
  output logic [3:0]   nm_ctx,
  output logic [255:0] nm_data,
  output logic [5:0]   nm_count,
  output logic         rec_valid,
  output logic [3:0]   rec_ctx,
  output logic         rec_slot,
  output logic [15:0]  rec_handle,
  output logic [7:0]   rec_status,
  output logic         ev_record
);

  // window: three bytes carried from the flow's previous chunk, then the chunk
  localparam int SPAN = 35;
  localparam int PW = 6;
  localparam int RW = 19;
  localparam logic [15:0] EXT_SERVER_NAME = 16'h0000;
  localparam logic [15:0] EXT_ECH = 16'hfe0d;
  localparam logic [7:0] CLIENT_HELLO = 8'd1;
  localparam logic [1:0] CLOSE_END = 2'd1;
  localparam logic [1:0] CLOSE_TIMEOUT = 2'd2;

  localparam logic [2:0] PH_FIXED = 3'd0;
  localparam logic [2:0] PH_METHODS = 3'd1;
  localparam logic [2:0] PH_EXTLEN = 3'd2;
  localparam logic [2:0] PH_EXT = 3'd3;
  localparam logic [2:0] PH_WAIT = 3'd4;
  localparam logic [2:0] PH_DONE = 3'd5;

  localparam logic [1:0] SNI_IDLE = 2'd0;
  localparam logic [1:0] SNI_HEAD = 2'd1;
  localparam logic [1:0] SNI_DONE = 2'd2;

  function automatic logic [7:0] byte_at(input logic [8*SPAN-1:0] bytes, input logic [PW-1:0] index);
    byte_at = (index < PW'(SPAN)) ? bytes[8*index +: 8] : 8'd0;
  endfunction

  // window of the chunk in the first stage
  logic [23:0] tail_read;
  logic [CONTEXT_COUNT-1:0][23:0] tail_table;
  logic [23:0] tail_new;
  logic [8*SPAN-1:0] window;
  logic [5:0]  count_now;

  assign count_now = chunk_data ? chunk_count : 6'd0;
  assign window = {chunk_bytes, tail_read};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      tail_new[8*k +: 8] = window[8*(int'(count_now) + k) +: 8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      if (chunk_valid && chunk_data && !chunk_noctx && (chunk_ctx == stage_ctx)) begin
        tail_read <= tail_new;
      end else begin
        tail_read <= tail_table[stage_ctx];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        tail_table[c] <= '0;
      end
    end else begin
      if (accept && chunk_valid && chunk_data && !chunk_noctx) begin
        tail_table[chunk_ctx] <= tail_new;
      end
      if (open_valid) begin
        tail_table[open_ctx] <= '0;
      end
    end
  end

  // extension header tables and flags
  logic [32*8-1:0] ext_step;
  logic [32*8-1:0] quarter_one;
  logic [32*4-1:0] follow_one;
  logic [31:0]     ending_one;
  logic [SPAN-1:0] is_name;
  logic [SPAN-1:0] is_ech;

  sni_lane_walk_table #(.HEADER(4), .LENGTH_AT(2), .TAIL(3), .RECORD(1'b0)) u_table (
    .window  (window),
    .count   (count_now),
    .step    (ext_step),
    .quarter (quarter_one),
    .follow  (follow_one),
    .ending  (ending_one)
  );

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      logic [15:0] kind_field;
      logic [15:0] size_field;
      logic        complete;
      kind_field = {byte_at(window, PW'(i)), byte_at(window, PW'(i + 1))};
      size_field = {byte_at(window, PW'(i + 2)), byte_at(window, PW'(i + 3))};
      complete = (i < int'(count_now));
      is_name[i] = complete && (kind_field == EXT_SERVER_NAME) && (size_field != 16'd0);
      is_ech[i] = complete && (kind_field == EXT_ECH);
    end
  end

  // handshake header and session id, both at fixed offsets
  logic [CONTEXT_COUNT-1:0][31:0] header_table;
  logic [31:0] header_now;
  logic [31:0] header_new;
  logic [23:0] end_offset;
  logic [24:0] end_reach;
  logic        end_known;
  logic        type_bad;
  logic [CONTEXT_COUNT-1:0] suites_known_table;
  logic [CONTEXT_COUNT-1:0][8:0] suites_table;
  logic        session_here;
  logic [5:0]  session_index;
  logic [7:0]  session_length;
  logic [23:0] suites_here;
  logic        session_bad;
  logic        body_short;
  logic        suites_valid;
  logic [23:0] suites_offset;
  logic [RW-1:0] suites_index;
  logic [24:0] chunk_end;

  assign header_now = header_table[chunk_ctx];
  assign chunk_end = {1'b0, chunk_offset} + 25'(count_now);

  always_comb begin
    header_new = header_now;
    for (int b = 0; b < 4; b++) begin
      if ((chunk_offset <= 24'(b)) && (25'(b) < chunk_end)) begin
        header_new[8*b +: 8] = chunk_bytes[8*(b - int'(chunk_offset[1:0])) +: 8];
      end
    end
  end

  assign end_offset = 24'd4 + {header_new[15:8], header_new[23:16], header_new[31:24]};
  // distance from the chunk to the end, three tail bytes on; the offset term needs no header byte, so
  // it is ready before the header mux and the next stage only compares
  assign end_reach = {1'b0, header_new[15:8], header_new[23:16], header_new[31:24]} + (25'd7 - {1'b0, chunk_offset});
  assign end_known = (chunk_end >= 25'd4);
  assign type_bad = chunk_data && (chunk_offset == 24'd0) && (count_now != 6'd0) && (chunk_bytes[7:0] != CLIENT_HELLO);

  assign session_here = chunk_data && (chunk_offset <= 24'd38) && (25'd38 < chunk_end);
  assign session_index = 6'd38 - chunk_offset[5:0];
  assign session_length = chunk_bytes[8*session_index[4:0] +: 8];
  assign suites_here = 24'd39 + 24'(session_length);
  // the body must hold the session id length, and then the session id and the suites length
  logic [23:0] body_length;
  logic [24:0] session_room;

  assign body_length = {header_new[15:8], header_new[23:16], header_new[31:24]};
  assign session_room = {1'b0, body_length} - 25'd37;
  assign body_short = chunk_data && (chunk_offset <= 24'd3) && (25'd3 < chunk_end) && (body_length < 24'd35);
  assign session_bad = (session_here && ((session_length > 8'd32) || session_room[24]
                                         || (25'(session_length) > session_room)))
                    || body_short;

  always_comb begin
    suites_valid = session_here || suites_known_table[chunk_ctx];
    if (session_here) begin
      suites_offset = suites_here;
      suites_index = RW'(session_index) + RW'(4) + RW'(session_length);
    end else begin
      suites_offset = 24'(suites_table[chunk_ctx]);
      suites_index = RW'(suites_table[chunk_ctx]) - RW'(chunk_offset) + RW'(3);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        header_table[c] <= '0;
        suites_known_table[c] <= 1'b0;
        suites_table[c] <= '0;
      end
    end else begin
      if (accept && chunk_valid && chunk_data && !chunk_noctx) begin
        header_table[chunk_ctx] <= header_new;
        if (session_here) begin
          suites_known_table[chunk_ctx] <= 1'b1;
          suites_table[chunk_ctx] <= suites_here[8:0];
        end
      end
      if (open_valid) begin
        header_table[open_ctx] <= '0;
        suites_known_table[open_ctx] <= 1'b0;
      end
    end
  end

  logic         s5_valid;
  logic         s5_data;
  logic [3:0]   s5_ctx;
  logic [8*SPAN-1:0] s5_window;
  logic [5:0]   s5_count;
  logic [23:0]  s5_offset;
  logic [32*8-1:0] s5_quarter;
  logic [32*4-1:0] s5_follow;
  logic [31:0]     s5_ending;
  logic [SPAN-1:0] s5_name;
  logic [SPAN-1:0] s5_ech;
  logic [23:0]  s5_end;
  logic [24:0]  s5_end_reach;
  logic         s5_end_known;
  logic         s5_type_bad;
  logic         s5_session_bad;
  logic         s5_suites_valid;
  logic [23:0]  s5_suites_offset;
  logic [RW-1:0] s5_suites_index;
  logic         s5_bad;
  logic [1:0]   s5_close;
  logic         s5_noctx;
  logic [15:0]  s5_handle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s5_valid <= 1'b0;
    end else if (accept) begin
      s5_valid <= chunk_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      s5_data <= chunk_data;
      s5_ctx <= chunk_ctx;
      s5_window <= window;
      s5_count <= count_now;
      s5_offset <= chunk_offset;
      s5_quarter <= quarter_one;
      s5_follow <= follow_one;
      s5_ending <= ending_one;
      s5_name <= is_name;
      s5_ech <= is_ech;
      s5_end <= end_offset;
      s5_end_reach <= end_reach;
      s5_end_known <= end_known;
      s5_type_bad <= type_bad;
      s5_session_bad <= session_bad;
      s5_suites_valid <= suites_valid;
      s5_suites_offset <= suites_offset;
      s5_suites_index <= suites_index;
      s5_bad <= chunk_bad;
      s5_close <= chunk_close;
      s5_noctx <= chunk_noctx;
      s5_handle <= chunk_handle;
    end
  end

  // exit of every chain start, and the cipher suites field
  logic [32*8-1:0] leave_two;
  logic [8*4-1:0]  cross_low_two;
  logic [8*4-1:0]  cross_high_two;
  logic [16*5-1:0] cross_half_two;

  sni_lane_walk_exit u_exit (
    .quarter    (s5_quarter),
    .count      (s5_count),
    .leave      (leave_two),
    .cross_low  (cross_low_two),
    .cross_high (cross_high_two),
    .cross_half (cross_half_two)
  );

  logic [CONTEXT_COUNT-1:0] suites_done_table;
  logic [CONTEXT_COUNT-1:0][16:0] methods_table;
  logic          suites_go;
  logic [15:0]   suites_length;
  logic [23:0]   methods_here;
  logic          suites_bad;
  logic          methods_valid;
  logic [RW-1:0] methods_index;
  logic [RW-1:0] end_index;
  logic          end_inside;
  logic [RW-1:0] chunk_limit;

  assign chunk_limit = RW'(s5_count) + RW'(2);
  assign suites_go = s5_data && s5_suites_valid && !suites_done_table[s5_ctx]
                  && !s5_suites_index[RW-1] && (s5_suites_index + RW'(1) <= chunk_limit);
  assign suites_length = {byte_at(s5_window, s5_suites_index[PW-1:0]), byte_at(s5_window, s5_suites_index[PW-1:0] + PW'(1))};
  assign methods_here = s5_suites_offset + 24'd2 + 24'(suites_length);
  assign suites_bad = suites_go && (methods_here >= s5_end);

  always_comb begin
    methods_valid = suites_go || suites_done_table[s5_ctx];
    if (suites_go) begin
      methods_index = s5_suites_index + RW'(2) + RW'(suites_length);
    end else begin
      methods_index = RW'(methods_table[s5_ctx]) - RW'(s5_offset) + RW'(3);
    end
  end

  always_comb begin
    logic [24:0] distance;
    distance = s5_end_reach;
    end_inside = s5_end_known && (distance <= 25'(s5_count) + 25'd3);
    end_index = (distance[24:RW-1] != '0) ? {1'b0, {(RW-1){1'b1}}} : distance[RW-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        suites_done_table[c] <= 1'b0;
        methods_table[c] <= '0;
      end
    end else begin
      if (accept && s5_valid && suites_go && !s5_noctx) begin
        suites_done_table[s5_ctx] <= 1'b1;
        methods_table[s5_ctx] <= methods_here[16:0];
      end
      if (open_valid) begin
        suites_done_table[open_ctx] <= 1'b0;
      end
    end
  end

  // parse state of each flow, read a stage early and forwarded
  logic [CONTEXT_COUNT-1:0][2:0]    phase_table;
  logic [CONTEXT_COUNT-1:0][RW-1:0] point_table;
  logic [CONTEXT_COUNT-1:0]         pending_table;
  logic [CONTEXT_COUNT-1:0][RW-1:0] ext_end_table;

  logic         s6_valid;
  logic         s6_data;
  logic [3:0]   s6_ctx;
  logic [8*SPAN-1:0] s6_window;
  logic [5:0]   s6_count;
  logic [32*8-1:0] s6_leave;
  logic [32*4-1:0] s6_follow;
  logic [31:0]     s6_ending;
  logic [8*4-1:0]  s6_cross_low;
  logic [8*4-1:0]  s6_cross_high;
  logic [16*5-1:0] s6_cross_half;
  logic [SPAN-1:0] s6_name;
  logic [SPAN-1:0] s6_ech;
  logic [RW-1:0] s6_end_index;
  logic         s6_end_inside;
  logic         s6_type_bad;
  logic         s6_length_bad;
  logic         s6_methods_valid;
  logic [RW-1:0] s6_methods_index;
  logic         s6_bad;
  logic [1:0]   s6_close;
  logic         s6_noctx;
  logic [15:0]  s6_handle;
  logic [2:0]   s6_phase_read;
  logic [RW-1:0] s6_point_read;
  logic         s6_pending_read;
  logic [RW-1:0] s6_ext_end_read;
  logic         s6_forward;
  logic [2:0]   phase_written;
  logic [RW-1:0] point_written;
  logic         pending_written;
  logic [RW-1:0] ext_end_written;
  logic         resolve_valid;
  logic [3:0]   resolve_ctx;
  logic [RW-1:0] resolve_skip;
  logic [RW-1:0] resolved_point;

  // the resolved position of the waiting flow, ready before the context of the next entry is known
  assign resolved_point = point_table[resolve_ctx] + resolve_skip;

  // a field step holds s6 alone; the entry behind it waits in the skid register and s5 stops a cycle later
  localparam int S6_BITS = 1 + 4 + 8*SPAN + 6 + 256 + 128 + 32 + 32 + 32 + 80 + SPAN + SPAN + RW + 4 + RW + 1 + 2 + 1 + 16;

  logic [S6_BITS-1:0] s6_in;
  logic [S6_BITS-1:0] s6_skid;
  logic               s6_skid_valid;
  logic [S6_BITS-1:0] s6_next;
  logic [3:0]         s6_next_ctx;
  logic               s6_take;
  logic               s7_take;

  assign s6_in = {s5_data, s5_ctx, s5_window, s5_count, leave_two, s5_follow, s5_ending,
                  cross_low_two, cross_high_two, cross_half_two, s5_name, s5_ech, end_index,
                  end_inside, s5_type_bad, s5_session_bad || suites_bad, methods_valid, methods_index,
                  s5_bad, s5_close, s5_noctx, s5_handle};
  assign s6_next = s6_skid_valid ? s6_skid : s6_in;
  assign s6_next_ctx = s6_next[S6_BITS-2 -: 4];
  assign accept = !s6_skid_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s6_skid_valid <= 1'b0;
    end else if (s6_take) begin
      s6_skid_valid <= 1'b0;
    end else if (s5_valid) begin
      s6_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      s6_skid <= s6_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s6_valid <= 1'b0;
      s6_forward <= 1'b0;
    end else if (s6_take) begin
      s6_valid <= s6_skid_valid || s5_valid;
      s6_forward <= s6_valid && !s6_noctx && (s6_ctx == s6_next_ctx);
    end
  end

  always_ff @(posedge core_clk) begin
    if (s6_take) begin
      {s6_data, s6_ctx, s6_window, s6_count, s6_leave, s6_follow, s6_ending,
       s6_cross_low, s6_cross_high, s6_cross_half, s6_name, s6_ech, s6_end_index,
       s6_end_inside, s6_type_bad, s6_length_bad, s6_methods_valid, s6_methods_index,
       s6_bad, s6_close, s6_noctx, s6_handle} <= s6_next;
      s6_phase_read <= phase_table[s6_next_ctx];
      s6_ext_end_read <= ext_end_table[s6_next_ctx];
      if (resolve_valid && (resolve_ctx == s6_next_ctx)) begin
        s6_point_read <= resolved_point;
        s6_pending_read <= 1'b0;
      end else begin
        s6_point_read <= point_table[s6_next_ctx];
        s6_pending_read <= pending_table[s6_next_ctx];
      end
    end
  end

  // parse loop: the compression methods step is the only field step
  logic          work_active;
  logic [2:0]    work_phase;
  logic [RW-1:0] work_point;
  logic          work_check;
  logic          check_step;
  logic [RW-1:0] first_after_methods;
  logic          extlen_bad;
  logic [2:0]    phase_now;
  logic [RW-1:0] point_now;
  logic [2:0]    phase_in;
  logic [RW-1:0] point_in;
  logic [RW-1:0] limit;
  logic [RW-1:0] chunk_stop;
  logic          methods_phase;
  logic          methods_go;
  logic          step;
  logic [2:0]    phase_step;
  logic [RW-1:0] point_step;
  logic          step_bad;
  logic [7:0]    methods_length;
  logic          length_here;
  logic          check_on;
  logic          ext_phase;
  logic          chain_here;
  logic          chain_live;
  logic          pending_in;
  logic          pending_next;
  logic [7:0]    exit_code;
  logic          resolve_here;
  logic          went_beyond;
  logic [31:0]   member_now;
  logic [31:0]   last_now;
  logic [2:0]    phase_next;
  logic [RW-1:0] point_next;
  logic          commit_parse;
  logic          commit_type;
  logic          commit_overrun;
  logic          ext_check;
  logic [RW-1:0] ext_exit;
  logic          ext_far;
  logic          step_bad_seen;

  assign limit = RW'(s6_count) + RW'(2);
  assign chunk_stop = RW'(s6_count) + RW'(3);
  assign phase_in = work_active ? work_phase : (s6_forward ? phase_written : s6_phase_read);
  assign point_in = work_active ? work_point : (s6_forward ? point_written : s6_point_read);

  // PH_EXTLEN keeps the position of the first extension, so the extensions length lies in the chunk when
  // that position is at most one past the chunk's last byte. The step has compared it for its own entry.
  logic length_here_written;
  logic length_here_read;

  assign length_here_written = !point_written[RW-1] && (point_written <= chunk_stop);
  assign length_here_read = !s6_point_read[RW-1] && (s6_point_read <= chunk_stop);
  assign length_here = work_active ? work_check : (s6_forward ? length_here_written : length_here_read);
  assign check_on = (phase_in == PH_EXTLEN) && length_here;
  assign ext_phase = (phase_in == PH_EXT) || check_on;
  assign methods_phase = (phase_in == PH_METHODS) || ((phase_in == PH_FIXED) && s6_methods_valid);

  always_comb begin
    phase_now = phase_in;
    point_now = point_in;
    if ((phase_in == PH_FIXED) && s6_methods_valid) begin
      phase_now = PH_METHODS;
      point_now = s6_methods_index;
    end else if (check_on) begin
      phase_now = PH_EXT;
    end
  end

  // methods length and bound for every source of the position, chosen afterwards
  logic [7:0] byte_written;
  logic [7:0] byte_read;
  logic [7:0] byte_methods;
  logic       fits_written;
  logic       fits_read;
  logic       fits_methods;
  logic       fits_now;

  function automatic logic fits(input logic [RW-1:0] index, input logic [RW-1:0] bound);
    fits = !index[RW-1] && (index <= bound);
  endfunction

  // next field position and its checks against the handshake end
  function automatic logic [1:0] view(input logic [RW-1:0] index, input logic [7:0] length, input logic [RW-1:0] last);
    logic [RW-1:0] after;
    after = index + RW'(1) + RW'(length);
    view = {after == last, after + RW'(2) > last};
  endfunction

  logic [1:0] view_now;

  assign byte_written = byte_at(s6_window, point_written[PW-1:0]);
  assign byte_read = byte_at(s6_window, s6_point_read[PW-1:0]);
  assign byte_methods = byte_at(s6_window, s6_methods_index[PW-1:0]);
  assign fits_written = fits(point_written, limit);
  assign fits_read = fits(s6_point_read, limit);
  assign fits_methods = fits(s6_methods_index, limit);

  always_comb begin
    if ((phase_in == PH_FIXED) && s6_methods_valid) begin
      methods_length = byte_methods;
      fits_now = fits_methods;
      view_now = view(s6_methods_index, byte_methods, s6_end_index);
    end else if (s6_forward) begin
      methods_length = byte_written;
      fits_now = fits_written;
      view_now = view(point_written, byte_written, s6_end_index);
    end else begin
      methods_length = byte_read;
      fits_now = fits_read;
      view_now = view(s6_point_read, byte_read, s6_end_index);
    end
  end

  assign methods_go = s6_valid && s6_data && !s6_noctx && !s6_type_bad && !s6_length_bad && methods_phase && fits_now;
  assign step = methods_go;

  // the step finds the first extension. Its length is read in the step's second cycle when the chunk
  // holds it, or else in the flow's chunk that does, so the fixed part costs one cycle in every layout.
  // a methods field that passes the check lies in the window, so nine bits hold these positions
  logic [8:0] extlen_near;

  assign extlen_near = 9'(point_now[PW-1:0]) + 9'd1 + 9'(methods_length);
  assign first_after_methods = RW'(extlen_near) + RW'(2);

  always_comb begin
    phase_step = PH_EXTLEN;
    point_step = first_after_methods;
    step_bad = 1'b0;
    check_step = (extlen_near < 9'(limit));
    if (view_now[1]) begin
      phase_step = PH_WAIT;
      check_step = 1'b0;
    end else if (view_now[0]) begin
      phase_step = PH_DONE;
      check_step = 1'b0;
      step_bad = methods_go;
    end
  end

  // extensions length, the two bytes before the first extension
  function automatic logic [15:0] pair_before(input logic [8*SPAN-1:0] bytes, input logic [PW-1:0] index);
    pair_before = '0;
    for (int k = 0; k + 1 < SPAN; k++) begin
      if (index == PW'(k + 2)) begin
        pair_before = {bytes[8*k +: 8], bytes[8*(k + 1) +: 8]};
      end
    end
  endfunction

  // the extensions must end inside the body. The length is compared with the room left after the first
  // extension, taken from each source of the position, so no sum comes before a compare.
  logic [15:0]   length_work;
  logic [15:0]   length_written;
  logic [15:0]   length_read;
  logic [15:0]   ext_length;
  logic [RW-1:0] room_body_work;
  logic [RW-1:0] room_body_written;
  logic [RW-1:0] room_body_read;
  logic [RW-1:0] room_body;
  logic [PW-1:0] room_chunk_work;
  logic [PW-1:0] room_chunk_written;
  logic [PW-1:0] room_chunk_read;
  logic [PW-1:0] room_chunk;
  logic          ext_end_beyond;
  logic [RW-1:0] ext_end_held;
  logic [RW-1:0] ext_end_now;
  logic [RW-1:0] ext_end_next;
  logic          ext_end_inside;

  assign length_work = pair_before(s6_window, work_point[PW-1:0]);
  assign length_written = pair_before(s6_window, point_written[PW-1:0]);
  assign length_read = pair_before(s6_window, s6_point_read[PW-1:0]);
  assign room_body_work = s6_end_index - RW'(work_point[PW-1:0]);
  assign room_body_written = s6_end_index - RW'(point_written[PW-1:0]);
  assign room_body_read = s6_end_index - RW'(s6_point_read[PW-1:0]);
  assign room_chunk_work = PW'(chunk_stop) - work_point[PW-1:0];
  assign room_chunk_written = PW'(chunk_stop) - point_written[PW-1:0];
  assign room_chunk_read = PW'(chunk_stop) - s6_point_read[PW-1:0];

  always_comb begin
    if (work_active) begin
      ext_length = length_work;
      room_body = room_body_work;
      room_chunk = room_chunk_work;
    end else if (s6_forward) begin
      ext_length = length_written;
      room_body = room_body_written;
      room_chunk = room_chunk_written;
    end else begin
      ext_length = length_read;
      room_body = room_body_read;
      room_chunk = room_chunk_read;
    end
  end

  assign ext_end_beyond = (RW'(ext_length) > room_body);
  assign extlen_bad = check_on && s6_valid && s6_data && !s6_noctx && ext_end_beyond;
  assign ext_end_held = s6_forward ? ext_end_written : s6_ext_end_read;
  assign ext_end_now = check_on ? point_in + RW'(ext_length) : ext_end_held;

  always_comb begin
    if (check_on) begin
      ext_end_inside = (ext_length[15:PW] == '0) && (ext_length[PW-1:0] <= room_chunk);
    end else begin
      ext_end_inside = (ext_end_held <= chunk_stop);
    end
  end

  // in the coordinates of the flow's next entry, with the count taken off ahead of the length
  always_comb begin
    if (check_on) begin
      ext_end_next = (point_in - RW'(s6_count)) + RW'(ext_length);
    end else begin
      ext_end_next = ext_end_held - RW'(s6_count);
    end
  end

  // extension chain: one lookup of the exit table
  assign pending_in = work_active ? 1'b0 : (s6_forward ? pending_written : s6_pending_read);
  assign chain_here = ((phase_in == PH_EXT) || (phase_in == PH_EXTLEN)) && !pending_in && !point_in[RW-1]
                   && (point_in < RW'(s6_count));
  assign chain_live = s6_data && !s6_noctx && (phase_in != PH_DONE) && !s6_type_bad && !s6_length_bad && !extlen_bad;
  assign exit_code = s6_leave[8*point_in[4:0] +: 8];
  assign resolve_here = resolve_valid && (resolve_ctx == s6_ctx);

  sni_lane_walk_member u_member (
    .start      (point_in[4:0]),
    .active     (chain_here && chain_live),
    .count      (s6_count),
    .follow     (s6_follow),
    .ending     (s6_ending),
    .cross_low  (s6_cross_low),
    .cross_high (s6_cross_high),
    .cross_half (s6_cross_half),
    .member     (member_now),
    .last       (last_now)
  );

  // a skip of 96 bytes or more leaves at least two entries without a header, which covers the resolve delay
  always_comb begin
    pending_next = pending_in;
    went_beyond = 1'b0;
    if (pending_in) begin
      pending_next = !resolve_here;
    end else if (chain_live && chain_here && exit_code[7]) begin
      pending_next = 1'b1;
      went_beyond = 1'b1;
    end
  end

  // the chain against the end of the extensions, judged in the next stage
  assign ext_check = chain_live && ext_phase && !pending_in;
  assign ext_exit = chain_here ? RW'(exit_code[6:0]) + RW'(s6_count) : point_now;
  assign ext_far = chain_here && exit_code[7];

  always_comb begin
    phase_next = phase_now;
    point_next = point_now;
    commit_parse = 1'b0;
    commit_type = 1'b0;
    commit_overrun = 1'b0;
    if (s6_data && !s6_noctx && (phase_in != PH_DONE)) begin
      if (s6_type_bad) begin
        phase_next = PH_DONE;
        commit_parse = 1'b1;
        commit_type = 1'b1;
      end else if (s6_length_bad) begin
        phase_next = PH_DONE;
        commit_parse = 1'b1;
        commit_overrun = 1'b1;
      end else begin
        if ((phase_now == PH_METHODS) || (phase_now == PH_EXTLEN)) begin
          point_next = point_now - RW'(s6_count);
        end
        if (phase_now == PH_EXT) begin
          if (pending_in) begin
            point_next = point_now - RW'(s6_count) + (resolve_here ? resolve_skip : RW'(0));
          end else if (chain_here) begin
            point_next = exit_code[7] ? RW'(0) : RW'(exit_code[6:0]);
          end else begin
            point_next = point_now - RW'(s6_count);
          end
          if (!pending_in && ext_end_inside) begin
            phase_next = PH_WAIT;
          end
        end
        if (s6_end_inside && (phase_now != PH_DONE)) begin
          phase_next = PH_DONE;
          commit_parse = 1'b1;
          if ((phase_now != PH_EXT) && (phase_now != PH_WAIT)) begin
            commit_overrun = 1'b1;
          end
        end else if (s6_bad && (phase_now != PH_DONE)) begin
          phase_next = PH_DONE;
          commit_parse = 1'b1;
          commit_type = 1'b1;
        end
      end
    end
    if (pending_in && !(s6_data && !s6_noctx) && resolve_here) begin
      point_next = point_now + resolve_skip;
    end
    if (extlen_bad) begin
      phase_next = PH_DONE;
      commit_parse = 1'b1;
      commit_type = 1'b0;
      commit_overrun = 1'b1;
    end
  end

  assign s6_take = s7_take && !step;

  logic               redo;

  assign hold = step || redo;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      work_active <= 1'b0;
    end else if (s6_take) begin
      work_active <= 1'b0;
    end else if (s7_take) begin
      work_active <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s7_take && step) begin
      work_phase <= phase_step;
      work_point <= point_step;
      work_check <= check_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        phase_table[c] <= PH_FIXED;
        point_table[c] <= '0;
        pending_table[c] <= 1'b0;
        ext_end_table[c] <= '0;
      end
    end else begin
      if (s7_take && resolve_valid) begin
        point_table[resolve_ctx] <= resolved_point;
        pending_table[resolve_ctx] <= 1'b0;
      end
      if (s6_take && s6_valid && !s6_noctx) begin
        phase_table[s6_ctx] <= phase_next;
        point_table[s6_ctx] <= point_next;
        pending_table[s6_ctx] <= pending_next;
        ext_end_table[s6_ctx] <= ext_end_next;
      end
      if (open_valid) begin
        phase_table[open_ctx] <= PH_FIXED;
        point_table[open_ctx] <= '0;
        pending_table[open_ctx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s6_take) begin
      phase_written <= phase_next;
      point_written <= point_next;
      pending_written <= pending_next;
      ext_end_written <= ext_end_next;
    end
  end

  logic         s7_valid;
  logic         s7_data;
  logic [3:0]   s7_ctx;
  logic [8*SPAN-1:0] s7_window;
  logic [5:0]   s7_count;
  logic [SPAN-1:0] s7_name;
  logic [SPAN-1:0] s7_ech;
  logic [31:0]  s7_member;
  logic [31:0]  s7_last;
  logic         s7_beyond;
  logic [RW-1:0] s7_end_index;
  logic         s7_end_inside;
  logic         s7_commit;
  logic         s7_commit_type;
  logic         s7_commit_overrun;
  logic         s7_ext_check;
  logic [RW-1:0] s7_ext_end;
  logic [RW-1:0] s7_ext_exit;
  logic         s7_ext_far;
  logic [RW-1:0] s7_ext_entry;
  logic [1:0]   s7_close;
  logic         s7_noctx;
  logic [15:0]  s7_handle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s7_valid <= 1'b0;
      s7_beyond <= 1'b0;
    end else if (s7_take) begin
      s7_valid <= s6_valid && !step;
      s7_beyond <= s6_valid && !s6_noctx && went_beyond;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s7_take) begin
      s7_data <= s6_data;
      s7_ctx <= s6_ctx;
      s7_window <= s6_window;
      s7_count <= s6_count;
      s7_name <= s6_name;
      s7_ech <= s6_ech;
      s7_member <= member_now;
      s7_last <= last_now;
      s7_end_index <= s6_end_index;
      s7_end_inside <= s6_end_inside;
      s7_commit <= commit_parse || step_bad_seen;
      s7_commit_type <= commit_type;
      s7_commit_overrun <= commit_overrun || step_bad_seen;
      s7_ext_check <= ext_check;
      s7_ext_end <= ext_end_now;
      s7_ext_exit <= ext_exit;
      s7_ext_far <= ext_far;
      s7_ext_entry <= point_now;
      s7_close <= s6_close;
      s7_noctx <= s6_noctx;
      s7_handle <= s6_handle;
    end
  end

  // an overrun found by a field step commits when the chunk leaves
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_bad_seen <= 1'b0;
    end else if (s6_take) begin
      step_bad_seen <= 1'b0;
    end else if (s7_take && step_bad) begin
      step_bad_seen <= 1'b1;
    end
  end

  // chain members and extension flags, headers cut by the end of the extensions excluded
  logic [SPAN-1:0] member;
  logic [SPAN-1:0] flag_ok;
  logic [SPAN-1:0] name_hits;
  logic [SPAN-1:0] ech_hits;
  logic            name_here;
  logic [PW-1:0]   name_start;
  logic            ech_before;
  logic            ech_after;
  logic            landed;

  always_comb begin
    member = SPAN'(s7_member);
    for (int p = 0; p < SPAN; p++) begin
      flag_ok[p] = (RW'(p) + RW'(4) <= s7_ext_end);
    end
    name_hits = member & s7_name & flag_ok;
    ech_hits = member & s7_ech & flag_ok;
    name_here = (name_hits != '0);
    name_start = '0;
    for (int p = SPAN - 1; p >= 0; p--) begin
      if (name_hits[p]) begin
        name_start = PW'(p);
      end
    end
    ech_before = 1'b0;
    ech_after = 1'b0;
    for (int p = 0; p < SPAN; p++) begin
      logic named_up_to;
      named_up_to = ((name_hits & ({SPAN{1'b1}} >> (SPAN - 1 - p))) != '0);
      ech_before = ech_before || (ech_hits[p] && !named_up_to);
      ech_after = ech_after || (ech_hits[p] && named_up_to);
    end
    landed = (s7_ext_entry == s7_ext_end) || (!s7_ext_far && (s7_ext_exit == s7_ext_end));
    for (int p = 0; p < SPAN; p++) begin
      if (member[p] && (RW'(p) == s7_ext_end)) begin
        landed = 1'b1;
      end
    end
  end

  // long skip of the last extension, in the coordinates of the flow's next entry
  logic [15:0]   last_length;
  logic [4:0]    last_at;

  always_comb begin
    last_length = '0;
    last_at = '0;
    for (int p = 0; p < 32; p++) begin
      if (s7_last[p]) begin
        last_length = last_length | {s7_window[8*(p+2) +: 8], s7_window[8*(p+3) +: 8]};
        last_at = last_at | 5'(p);
      end
    end
  end

  // a chain that passes the end of the extensions, or a header that it cuts short. A long skip is
  // compared in the next stage, after its sum.
  logic [RW-1:0] far_reach;
  logic          far_check;
  logic          ext_overrun;

  assign far_reach = RW'(last_length) + RW'(last_at) + RW'(4);
  assign far_check = s7_valid && s7_ext_check && s7_ext_far && !landed;
  assign ext_overrun = s7_valid && s7_ext_check && !s7_ext_far && !landed
                    && ((s7_ext_end < s7_ext_exit)
                        || ((s7_ext_end < s7_ext_exit + RW'(4)) && (s7_ext_exit <= RW'(s7_count) + RW'(3))));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      resolve_valid <= 1'b0;
    end else if (s7_take) begin
      resolve_valid <= s7_valid && s7_beyond;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s7_take) begin
      resolve_ctx <= s7_ctx;
      resolve_skip <= RW'(last_length) + RW'($signed(7'(last_at) + 7'd4 - 7'(s7_count)));
    end
  end

  // nothing past the end of the handshake is read
  logic [RW-1:0] stop_seven;

  always_comb begin
    stop_seven = RW'(s7_count) + RW'(3);
    if (s7_end_inside && (s7_end_index < stop_seven)) begin
      stop_seven = s7_end_index;
    end
  end

  // server_name list and entry headers, read from a seven-byte field when the chunk holds their last byte;
  // positions are kept as the first byte of that field
  localparam int S8_BITS = 1 + 4 + 8*SPAN + 6 + 1 + RW + 1 + 1 + RW + RW + 1 + RW + 3 + 2 + 1 + 16;

  logic [CONTEXT_COUNT-1:0][1:0]    head_phase_table;
  logic [CONTEXT_COUNT-1:0]         head_entry_table;
  logic [CONTEXT_COUNT-1:0][RW-1:0] head_first_table;
  logic [CONTEXT_COUNT-1:0][15:0]   list_left_table;

  logic          s8_valid;
  logic          s8_data;
  logic [3:0]    s8_ctx;
  logic [8*SPAN-1:0] s8_window;
  logic [5:0]    s8_count;
  logic          s8_name_here;
  logic [RW-1:0] s8_name_field;
  logic          s8_ech_before;
  logic          s8_ech_after;
  logic [RW-1:0] s8_stop;
  logic [RW-1:0] s8_ext_end;
  logic          s8_far_check;
  logic [RW-1:0] s8_far_reach;
  logic          s8_commit;
  logic          s8_commit_type;
  logic          s8_commit_overrun;
  logic          s8_again;
  logic [1:0]    s8_close;
  logic          s8_noctx;
  logic [15:0]   s8_handle;
  logic          s8_forward;
  logic          s8_overrun_before;
  logic [1:0]    s8_phase_read;
  logic          s8_entry_read;
  logic [RW-1:0] s8_first_read;
  logic [15:0]   s8_left_read;

  logic [S8_BITS-1:0] s8_in;
  logic [S8_BITS-1:0] s8_own;
  logic [S8_BITS-1:0] s8_skid;
  logic               s8_skid_valid;
  logic [S8_BITS-1:0] s8_next;
  logic [3:0]         s8_next_ctx;
  logic               s8_take;
  logic               redo_want;

  logic [1:0]    head_phase_written;
  logic          head_entry_written;
  logic [RW-1:0] head_first_written;
  logic [15:0]   list_left_written;

  // an overrun of the chain comes before a bad record header later in the chunk
  assign s8_in = {s7_data, s7_ctx, s7_window, s7_count, name_here, RW'(name_start) + RW'(2), ech_before, ech_after,
                  stop_seven, s7_ext_end, far_check, far_reach, s7_commit || ext_overrun, s7_commit_type && !ext_overrun,
                  s7_commit_overrun || ext_overrun, s7_close, s7_noctx, s7_handle};
  assign s8_own = {s8_data, s8_ctx, s8_window, s8_count, s8_name_here, s8_name_field, s8_ech_before, s8_ech_after,
                   s8_stop, s8_ext_end, s8_far_check, s8_far_reach, s8_commit, s8_commit_type, s8_commit_overrun,
                   s8_close, s8_noctx, s8_handle};
  assign s8_next = s8_skid_valid ? s8_skid : s8_in;
  assign s8_next_ctx = s8_next[S8_BITS-2 -: 4];

  // a skipped entry with another behind it goes round again through s9; s7 waits while it does
  assign s8_take = name_ready && !redo;
  assign s7_take = !s8_skid_valid && !redo;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      redo <= 1'b0;
    end else if (name_ready) begin
      redo <= !redo && redo_want;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s8_skid_valid <= 1'b0;
    end else if (name_ready && redo) begin
      s8_skid_valid <= s8_valid;
    end else if (name_ready) begin
      s8_skid_valid <= 1'b0;
    end else if (s7_take) begin
      s8_skid_valid <= s7_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (name_ready && redo) begin
      s8_skid <= s8_own;
    end else if (s7_take) begin
      s8_skid <= s8_in;
    end
  end

  // server_name state, from the entry ahead or the table
  logic [1:0]    sni_phase;
  logic          sni_entry;
  logic [RW-1:0] sni_first;
  logic [15:0]   sni_left;

  always_comb begin
    if (s8_forward) begin
      sni_phase = head_phase_written;
      sni_entry = head_entry_written;
      sni_first = head_first_written;
      sni_left = list_left_written;
    end else begin
      sni_phase = s8_phase_read;
      sni_entry = s8_entry_read;
      sni_first = s8_first_read;
      sni_left = s8_left_read;
    end
  end

  // both fields are cut out at once, for a server_name starting here and for one carried over
  logic          head_go;
  logic          starting;
  logic [55:0]   field_start;
  logic [55:0]   field_carried;
  logic [55:0]   field;
  logic [RW-1:0] seen_first;
  logic          seen_entry;
  logic          seen_head;
  logic [RW-1:0] field_limit;
  logic          near_here;
  logic          far_here;
  logic [RW-1:0] start_minus;
  logic [RW-1:0] start_plus;
  logic [RW-1:0] carried_minus;
  logic [RW-1:0] carried_plus;

  assign head_go = s8_valid && s8_data && !s8_noctx;
  assign starting = (sni_phase == SNI_IDLE) && s8_name_here;
  assign field_start = 56'(s8_window >> (8 * s8_name_field[PW-1:0]));
  assign field_carried = 56'(s8_window >> (8 * sni_first[PW-1:0]));
  assign field = starting ? field_start : field_carried;
  assign seen_first = starting ? s8_name_field : sni_first;
  assign seen_entry = starting ? 1'b0 : sni_entry;
  assign seen_head = head_go && (starting || (sni_phase == SNI_HEAD));
  assign field_limit = s8_stop - RW'(3);
  assign near_here = starting ? (!s8_name_field[RW-1] && ($signed(s8_name_field) < $signed(field_limit)))
                              : (!sni_first[RW-1] && ($signed(sni_first) < $signed(field_limit)));
  assign far_here = starting ? (!s8_name_field[RW-1] && ($signed(s8_name_field + RW'(3)) < $signed(field_limit)))
                             : (!sni_first[RW-1] && ($signed(sni_first + RW'(3)) < $signed(field_limit)));
  assign start_minus = s8_name_field - RW'(s8_count);
  assign start_plus = s8_name_field + RW'(3) - RW'(s8_count);
  assign carried_minus = sni_first - RW'(s8_count);
  assign carried_plus = sni_first + RW'(3) - RW'(s8_count);

  // list header: extension length and list length; entry header: type and length
  logic          list_here;
  logic [15:0]   list_length;
  logic          list_overrun;
  logic          list_ok;
  logic          entry_here;
  logic [7:0]    entry_type;
  logic [15:0]   entry_length;
  logic [17:0]   rest_listed;
  logic [17:0]   rest_carried;
  logic [17:0]   entry_rest;
  logic          skip;
  logic [1:0]    result_phase;
  logic          result_entry;
  logic [RW-1:0] result_first;
  logic [15:0]   result_left;
  logic          result_overrun;
  logic          result_named;

  // list checks for both fields, chosen afterwards
  function automatic logic [35:0] list_check(input logic [55:0] bytes);
    logic [15:0] extension;
    logic [15:0] listed;
    logic        overrun;
    logic [17:0] rest;
    extension = {bytes[7:0], bytes[15:8]};
    listed = {bytes[23:16], bytes[31:24]};
    overrun = (extension > 16'd1)
           && ((17'(listed) + 17'd2 > 17'(extension)) || ((listed != 16'd0) && (listed < 16'd3)));
    rest = 18'(listed) - 18'({bytes[47:40], bytes[55:48]});
    list_check = {overrun, !overrun && (extension > 16'd1) && (listed != 16'd0), listed, rest};
  endfunction

  logic [35:0] check_start;
  logic [35:0] check_carried;

  assign check_start = list_check(field_start);
  assign check_carried = list_check(field_carried);
  assign list_here = seen_head && !seen_entry && near_here;
  assign {list_overrun, list_ok, list_length, rest_listed} = starting ? check_start : check_carried;
  assign rest_carried = 18'(sni_left) - 18'({field[23:16], field[31:24]});

  always_comb begin
    if (seen_entry) begin
      entry_here = seen_head && near_here;
      entry_type = field[15:8];
      entry_length = {field[23:16], field[31:24]};
      entry_rest = rest_carried;
    end else begin
      entry_here = list_here && list_ok && far_here;
      entry_type = field[39:32];
      entry_length = {field[47:40], field[55:48]};
      entry_rest = rest_listed;
    end
  end

  // a server_name extension that reaches beyond the extensions is not read, the chain stops there
  logic [RW-1:0] extension_room;
  logic          name_beyond;
  logic          cut_entry;
  logic          far_overrun;

  assign extension_room = s8_ext_end - s8_name_field - RW'(2);
  assign name_beyond = starting && (RW'({field_start[7:0], field_start[15:8]}) > extension_room);
  assign far_overrun = s8_far_check && (s8_ext_end < s8_far_reach);

  // an entry header that the end of the list cuts short, once the chunk holds the byte before it
  assign cut_entry = seen_head && seen_entry && (sni_left != 16'd0) && (sni_left < 16'd3)
                  && !sni_first[RW-1] && ($signed(sni_first) < $signed(s8_stop));

  // an entry of another kind goes round once more, which also covers a list that ends early
  assign redo_want = seen_head && !name_beyond && (seen_entry ? near_here : far_here)
                  && ((seen_entry ? field[15:8] : field[39:32]) != 8'd0);

  always_comb begin
    result_phase = starting ? SNI_HEAD : sni_phase;
    result_entry = seen_entry;
    result_first = starting ? start_minus : carried_minus;
    result_left = sni_left;
    result_overrun = 1'b0;
    result_named = 1'b0;
    skip = 1'b0;
    if (list_here) begin
      if (!list_ok) begin
        result_phase = SNI_DONE;
        result_overrun = list_overrun;
      end else begin
        result_entry = 1'b1;
        result_first = starting ? start_plus : carried_plus;
        result_left = list_length;
      end
    end
    if (entry_here) begin
      if (entry_rest[17] || (entry_rest < 18'd3)) begin
        result_phase = SNI_DONE;
        result_overrun = 1'b1;
      end else if (entry_type == 8'd0) begin
        result_phase = SNI_DONE;
        result_named = 1'b1;
      end else if (entry_rest == 18'd3) begin
        result_phase = SNI_DONE;
      end else begin
        skip = 1'b1;
      end
    end
    if (cut_entry) begin
      result_phase = SNI_DONE;
      result_overrun = 1'b1;
      skip = 1'b0;
    end
    if (name_beyond) begin
      result_phase = SNI_DONE;
      result_overrun = 1'b0;
      result_named = 1'b0;
      skip = 1'b0;
    end
  end

  // encrypted_client_hello headers behind a server_name extension count unless its list overruns
  logic ech_sure;
  logic ech_held;

  always_comb begin
    if (s8_again || starting) begin
      ech_sure = s8_ech_before;
      ech_held = s8_ech_after;
    end else if (sni_phase == SNI_HEAD) begin
      ech_sure = 1'b0;
      ech_held = s8_ech_before || s8_ech_after;
    end else begin
      ech_sure = s8_ech_before || s8_ech_after;
      ech_held = 1'b0;
    end
  end

  logic         s9_valid;
  logic [S8_BITS-1:0] s9_own;
  logic         s9_name_overrun;
  logic         s9_skip;
  logic [RW-1:0] s9_name_at;
  logic [15:0]  s9_name_length;
  logic [15:0]  s9_left;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s8_valid <= 1'b0;
      s8_forward <= 1'b0;
    end else if (name_ready && redo) begin
      s8_valid <= s9_valid;
      s8_forward <= 1'b0;
    end else if (s8_take) begin
      s8_valid <= s8_skid_valid || s7_valid;
      s8_forward <= s8_valid && !s8_noctx && (s8_ctx == s8_next_ctx);
    end
  end

  // an entry going round restarts at the header after the skipped one
  always_ff @(posedge core_clk) begin
    if (name_ready && redo) begin
      {s8_data, s8_ctx, s8_window, s8_count, s8_name_here, s8_name_field, s8_ech_before, s8_ech_after,
       s8_stop, s8_ext_end, s8_far_check, s8_far_reach, s8_commit, s8_commit_type, s8_commit_overrun,
       s8_close, s8_noctx, s8_handle} <= s9_own;
      s8_again <= 1'b1;
      s8_overrun_before <= s9_name_overrun;
      s8_phase_read <= s9_skip ? SNI_HEAD : SNI_DONE;
      s8_entry_read <= 1'b1;
      s8_first_read <= s9_name_at - RW'(1) + RW'(s9_name_length);
      s8_left_read <= s9_left;
    end else if (s8_take) begin
      {s8_data, s8_ctx, s8_window, s8_count, s8_name_here, s8_name_field, s8_ech_before, s8_ech_after,
       s8_stop, s8_ext_end, s8_far_check, s8_far_reach, s8_commit, s8_commit_type, s8_commit_overrun,
       s8_close, s8_noctx, s8_handle} <= s8_next;
      s8_again <= 1'b0;
      s8_overrun_before <= 1'b0;
      s8_phase_read <= head_phase_table[s8_next_ctx];
      s8_entry_read <= head_entry_table[s8_next_ctx];
      s8_first_read <= head_first_table[s8_next_ctx];
      s8_left_read <= list_left_table[s8_next_ctx];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        head_phase_table[c] <= SNI_IDLE;
        head_entry_table[c] <= 1'b0;
        head_first_table[c] <= '0;
        list_left_table[c] <= '0;
      end
    end else begin
      if (s8_take && s8_valid && !s8_noctx) begin
        head_phase_table[s8_ctx] <= result_phase;
        head_entry_table[s8_ctx] <= result_entry;
        head_first_table[s8_ctx] <= result_first;
        list_left_table[s8_ctx] <= result_left;
      end
      if (open_valid) begin
        head_phase_table[open_ctx] <= SNI_IDLE;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s8_take) begin
      head_phase_written <= result_phase;
      head_entry_written <= result_entry;
      head_first_written <= result_first;
      list_left_written <= result_left;
    end
  end

  // name delivery and record state of each flow
  logic [CONTEXT_COUNT-1:0]         name_active_table;
  logic [CONTEXT_COUNT-1:0][RW-1:0] name_base_table;
  logic [CONTEXT_COUNT-1:0][15:0]   name_left_table;
  logic [CONTEXT_COUNT-1:0][7:0]    name_kept_table;
  logic [CONTEXT_COUNT-1:0][4:0]    flags_table;
  logic [CONTEXT_COUNT-1:0][15:0]   handle_table;

  localparam int F_COMMITTED = 0;
  localparam int F_FOUND = 1;
  localparam int F_TRUNC = 2;
  localparam int F_ECH = 3;
  localparam int F_OVERRUN = 4;

  logic         s9_data;
  logic [3:0]   s9_ctx;
  logic [8*SPAN-1:0] s9_window;
  logic [5:0]   s9_count;
  logic         s9_named;
  logic         s9_ech_sure;
  logic         s9_ech_held;
  logic [RW-1:0] s9_stop;
  logic         s9_commit;
  logic         s9_commit_type;
  logic         s9_commit_overrun;
  logic [1:0]   s9_close;
  logic         s9_noctx;
  logic [15:0]  s9_handle;
  logic         s9_forward;
  logic         s9_live;
  logic         s9_active_read;
  logic [RW-1:0] s9_base_read;
  logic [15:0]  s9_left_read;
  logic [7:0]   s9_kept_read;
  logic [4:0]   s9_flags_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s9_valid <= 1'b0;
      s9_forward <= 1'b0;
    end else if (name_ready) begin
      s9_valid <= s8_valid && !redo;
      s9_forward <= s9_valid && !s9_noctx && (s9_ctx == s8_ctx);
    end
  end

  // the entry in s9 is not delivered while it goes round again
  assign s9_live = s9_valid && !redo;
  assign s9_own = {s9_data, s9_ctx, s9_window, s9_count, 1'b0, RW'(0), s9_ech_sure, s9_ech_held,
                   s9_stop, RW'(0), 1'b0, RW'(0), s9_commit, s9_commit_type, s9_commit_overrun, s9_close,
                   s9_noctx, s9_handle};

  always_ff @(posedge core_clk) begin
    if (name_ready) begin
      s9_data <= s8_data;
      s9_ctx <= s8_ctx;
      s9_window <= s8_window;
      s9_count <= s8_count;
      s9_named <= head_go && result_named;
      s9_name_at <= seen_first + (seen_entry ? RW'(4) : RW'(7));
      s9_name_length <= entry_length;
      s9_name_overrun <= (head_go && result_overrun) || s8_overrun_before;
      s9_skip <= skip;
      s9_left <= 16'(entry_rest - 18'd3);
      s9_ech_sure <= ech_sure;
      s9_ech_held <= ech_held;
      s9_stop <= s8_stop;
      s9_commit <= s8_commit || far_overrun;
      s9_commit_type <= s8_commit_type && !far_overrun;
      s9_commit_overrun <= s8_commit_overrun || far_overrun;
      s9_close <= s8_close;
      s9_noctx <= s8_noctx;
      s9_handle <= s8_handle;
      s9_active_read <= name_active_table[s8_ctx];
      s9_base_read <= name_base_table[s8_ctx];
      s9_left_read <= name_left_table[s8_ctx];
      s9_kept_read <= name_kept_table[s8_ctx];
      s9_flags_read <= flags_table[s8_ctx];
    end
  end

  logic          active_written;
  logic [RW-1:0] base_written;
  logic [15:0]   left_written;
  logic [7:0]    kept_written;
  logic [4:0]    flags_written;

  logic          name_active;
  logic [RW-1:0] name_base;
  logic [15:0]   name_left;
  logic [7:0]    name_kept;
  logic [4:0]    name_flags;
  logic          live;
  logic [RW-1:0] name_from;
  logic [RW-1:0] name_avail;
  logic [15:0]   name_span;
  logic [8:0]    name_room;
  logic [5:0]    send_count;
  logic          cut;
  logic          send;
  logic [15:0]   left_after;
  logic [RW-1:0] base_after;
  logic [7:0]    kept_after;
  logic          active_after;
  logic [255:0]  shifted;

  always_comb begin
    name_active = s9_forward ? active_written : s9_active_read;
    name_base = s9_forward ? base_written : s9_base_read;
    name_left = s9_forward ? left_written : s9_left_read;
    name_kept = s9_forward ? kept_written : s9_kept_read;
    name_flags = s9_forward ? flags_written : s9_flags_read;
    live = s9_live && s9_data && !s9_noctx && !name_flags[F_COMMITTED];
    if (s9_named) begin
      name_active = 1'b1;
      name_base = s9_name_at;
      name_left = s9_name_length;
    end
  end

  // name bytes of this chunk, at most 255 kept, placed at their position in the name word
  // a chunk holds at most 32 name bytes, so the counts are kept to six bits
  always_comb begin
    logic       near;
    logic [5:0] from_low;
    logic [5:0] avail;
    near = !name_base[RW-1] && (name_base[RW-2:PW] == '0);
    from_low = (!near || (name_base[PW-1:0] < PW'(3))) ? PW'(3) : name_base[PW-1:0];
    name_from = RW'(from_low);
    avail = (name_active && (name_base[RW-1] || near) && (from_low < s9_stop[PW-1:0])) ? s9_stop[PW-1:0] - from_low : PW'(0);
    name_span = ((name_left[15:PW] == '0) && (name_left[PW-1:0] < avail)) ? name_left : 16'(avail);
    if (!live) begin
      name_span = '0;
    end
    name_room = 9'd255 - {1'b0, name_kept};
    cut = (name_kept > 8'd220) && (name_span[PW-1:0] > name_room[PW-1:0]);
    send_count = cut ? name_room[PW-1:0] : name_span[PW-1:0];
    send = (send_count != 6'd0);
    left_after = name_left - name_span;
    kept_after = name_kept + 8'(send_count);
    base_after = (name_span != 16'd0) ? RW'(3) : name_base - RW'(s9_count);
    active_after = name_active && (name_left != name_span);
  end

  always_comb begin
    logic [4:0]   turn;
    logic [511:0] doubled;
    turn = name_kept[4:0] + 5'd3 - name_from[4:0];
    doubled = {s9_window[279:24], s9_window[279:24]} << (8 * turn);
    shifted = doubled[511:256];
  end

  // record assembly
  logic [4:0]    flags_final;
  logic          commit_now;
  logic [7:0]    status_now;

  always_comb begin
    flags_final = name_flags;
    if (live && name_active && (left_after == 16'd0)) begin
      flags_final[F_FOUND] = 1'b1;
    end
    if (live && cut) begin
      flags_final[F_TRUNC] = 1'b1;
    end
    if (live && (s9_ech_sure || (s9_ech_held && !s9_name_overrun))) begin
      flags_final[F_ECH] = 1'b1;
    end
    if (live && s9_name_overrun) begin
      flags_final[F_OVERRUN] = 1'b1;
    end
    commit_now = 1'b0;
    status_now = '0;
    if (s9_live && s9_noctx) begin
      commit_now = 1'b1;
      status_now[ST_NO_CONTEXT] = 1'b1;
    end else if (s9_live && !name_flags[F_COMMITTED]) begin
      status_now[ST_FOUND] = flags_final[F_FOUND];
      status_now[ST_TRUNC] = flags_final[F_TRUNC];
      status_now[ST_ECH] = flags_final[F_ECH];
      status_now[ST_OVERRUN] = flags_final[F_OVERRUN];
      if (s9_data && (s9_commit || s9_name_overrun)) begin
        commit_now = 1'b1;
        if (s9_commit_overrun || s9_name_overrun) begin
          status_now[ST_OVERRUN] = 1'b1;
        end
        // a record that is not a ClientHello carries no other bit, and so no name
        if (s9_commit_type && !s9_name_overrun) begin
          status_now = '0;
          status_now[ST_NOT_CH] = 1'b1;
        end
      end else if (s9_close == CLOSE_END) begin
        commit_now = 1'b1;
        status_now[ST_CLOSED_EARLY] = 1'b1;
      end else if (s9_close == CLOSE_TIMEOUT) begin
        commit_now = 1'b1;
        status_now[ST_TIMEOUT] = 1'b1;
      end
      if (commit_now) begin
        flags_final[F_COMMITTED] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        name_active_table[c] <= 1'b0;
        name_base_table[c] <= '0;
        name_left_table[c] <= '0;
        name_kept_table[c] <= '0;
        flags_table[c] <= '0;
        handle_table[c] <= '0;
      end
    end else begin
      if (name_ready && s9_live && !s9_noctx) begin
        name_active_table[s9_ctx] <= active_after;
        name_base_table[s9_ctx] <= base_after;
        name_left_table[s9_ctx] <= left_after;
        name_kept_table[s9_ctx] <= kept_after;
        flags_table[s9_ctx] <= flags_final;
      end
      if (open_valid) begin
        name_active_table[open_ctx] <= 1'b0;
        name_kept_table[open_ctx] <= '0;
        flags_table[open_ctx] <= '0;
        handle_table[open_ctx] <= open_handle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (name_ready) begin
      active_written <= active_after;
      base_written <= base_after;
      left_written <= left_after;
      kept_written <= kept_after;
      flags_written <= flags_final;
    end
  end

  // outputs, from flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nm_valid <= 1'b0;
      rec_valid <= 1'b0;
      close_done <= 1'b0;
      ev_record <= 1'b0;
    end else begin
      nm_valid <= name_ready && live && send;
      rec_valid <= name_ready && commit_now;
      close_done <= name_ready && s9_live && !s9_noctx && (s9_close != 2'd0);
      ev_record <= name_ready && commit_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (name_ready) begin
      nm_ctx <= s9_ctx;
      nm_data <= shifted;
      nm_count <= send_count;
      rec_ctx <= s9_ctx;
      rec_slot <= !s9_noctx;
      rec_handle <= s9_noctx ? s9_handle : handle_table[s9_ctx];
      rec_status <= status_now;
      close_done_ctx <= s9_ctx;
    end
  end

endmodule
