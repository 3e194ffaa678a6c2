module sni_lane
  import sni_pkg::*;
  import sni_lane_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS_LANE-1:0] scan_in,
  output logic [SCAN_CHAINS_LANE-1:0] scan_out,
  input  logic                        disp_valid,
  input  logic [BEAT_BITS-1:0]        disp_data,
  input  logic [SIDE_BITS-1:0]        disp_side,
  output logic                        disp_credit,
  output logic                        res_valid,
  output logic                        res_seq,
  output logic                        res_record,
  output logic [3:0]                  res_ctx,
  output logic                        res_slot,
  output logic [BEAT_BITS-1:0]        res_data,
  output logic [31:0]                 res_meta,
  input  logic                        res_grant,
  input  logic                        slot_free,
  input  logic [3:0]                  slot_free_ctx,
  input  logic                        lreg_valid,
  input  logic                        lreg_write,
  input  logic [5:0]                  lreg_addr,
  input  logic [31:0]                 lreg_wdata,
  output logic [31:0]                 lreg_rdata,
  input  logic                        bist_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [LANE_MACROS-1:0]      bist_fail
);

  // chains are stitched in layout
  assign scan_out = '0;

  // port registers
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic [SIDE_BITS-1:0] in_side;
  logic                 grant_q;
  logic                 slot_free_q;
  logic [3:0]           slot_free_ctx_q;
  logic                 lreg_valid_q;
  logic                 lreg_write_q;
  logic [5:0]           lreg_addr_q;
  logic [31:0]          lreg_wdata_q;
  logic [31:0]          lreg_rdata_d;
  logic                 bist_mode_q;
  logic                 bist_start_q;
  logic                 bist_done_d;
  logic [LANE_MACROS-1:0] bist_fail_d;
  logic                 head_pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      disp_credit <= 1'b0;
      grant_q <= 1'b0;
      slot_free_q <= 1'b0;
      lreg_valid_q <= 1'b0;
      lreg_write_q <= 1'b0;
      lreg_rdata <= '0;
      bist_mode_q <= 1'b0;
      bist_start_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      in_valid <= disp_valid;
      disp_credit <= head_pop;
      grant_q <= res_grant;
      slot_free_q <= slot_free;
      lreg_valid_q <= lreg_valid;
      lreg_write_q <= lreg_write;
      lreg_rdata <= lreg_rdata_d;
      bist_mode_q <= bist_mode;
      bist_start_q <= bist_start;
      bist_done <= bist_done_d;
      bist_fail <= bist_fail_d;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= disp_data;
    in_side <= disp_side;
    slot_free_ctx_q <= slot_free_ctx;
    lreg_addr_q <= lreg_addr;
    lreg_wdata_q <= lreg_wdata;
  end

  // input buffer
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [SIDE_BITS-1:0] head_side;

  sni_lane_buffer u_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_side(in_side),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_side(head_side),
    .head_pop(head_pop)
  );

  // context map
  logic                       look_valid;
  logic [2:0]                 look_kind;
  logic [CTX_BITS-1:0]        look_ctx;
  logic [3:0]                 look_alloc;
  logic [15:0]                look_handle;
  logic [31:0]                look_seq;
  logic [31:0]                look_end;
  logic [8:0]                 look_next_row;
  logic [5:0]                 look_len;
  logic                       look_first;
  logic                       look_last;
  logic [BEAT_BITS-1:0]       look_data;
  logic                       look_take;
  logic [CONTEXTS*32-1:0]     table_head;
  logic [CONTEXTS*8-1:0]      table_lap;
  logic [CONTEXTS*8-1:0]      table_offset0;
  logic [CONTEXTS*8-1:0]      table_offset1;
  logic [CONTEXTS*8-1:0]      table_offset2;
  logic [CONTEXTS*4-1:0]      table_alloc;
  logic [CONTEXTS-1:0]        table_live;
  logic [CONTEXTS-1:0]        table_closing;
  logic [CONTEXTS-1:0]        table_timeout;
  logic                       alloc_valid;
  logic [CTX_BITS-1:0]        alloc_ctx;
  logic                       side_open;
  logic [CTX_BITS-1:0]        side_open_ctx;
  logic [15:0]                side_open_handle;
  logic                       bypass_valid;
  logic [CTX_BITS-1:0]        bypass_ctx;
  logic [31:0]                bypass_head;
  logic [5:0]                 bypass_count;
  logic                       drain_valid;
  logic                       drain_closing;
  logic [CTX_BITS-1:0]        drain_ctx;
  logic [31:0]                drain_head;
  logic                       drain_wrap;
  logic [5:0]                 drain_count;
  logic                       drain_pass;
  logic                       close_sent;
  logic                       close_direct;
  logic [CTX_BITS-1:0]        close_direct_ctx;
  logic [CTX_BITS-1:0]        close_sent_ctx;
  logic                       close_done;
  logic [CTX_BITS-1:0]        close_done_ctx;
  logic [15:0]                timeout_cfg;
  logic                       ev_beat;
  logic                       ev_unknown;
  logic                       ev_open;
  logic                       ev_noctx;
  logic                       ev_timeout;

  // the memories hold test patterns in BIST mode, so the lane takes no beat and drains nothing
  sni_lane_ctx u_ctx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_hold(bist_mode_q),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_side(head_side),
    .head_pop(head_pop),
    .look_valid(look_valid),
    .look_kind(look_kind),
    .look_ctx(look_ctx),
    .look_alloc(look_alloc),
    .look_handle(look_handle),
    .look_seq(look_seq),
    .look_end(look_end),
    .look_next_row(look_next_row),
    .look_len(look_len),
    .look_first(look_first),
    .look_last(look_last),
    .look_data(look_data),
    .look_take(look_take),
    .table_head(table_head),
    .table_lap(table_lap),
    .table_offset0(table_offset0),
    .table_offset1(table_offset1),
    .table_offset2(table_offset2),
    .table_alloc(table_alloc),
    .table_live(table_live),
    .table_closing(table_closing),
    .table_timeout(table_timeout),
    .alloc_valid(alloc_valid),
    .alloc_ctx(alloc_ctx),
    .side_open(side_open),
    .side_open_ctx(side_open_ctx),
    .side_open_handle(side_open_handle),
    .bypass_valid(bypass_valid),
    .bypass_ctx(bypass_ctx),
    .bypass_head(bypass_head),
    .drain_valid(drain_valid),
    .drain_ctx(drain_ctx),
    .drain_head(drain_head),
    .drain_wrap(drain_wrap),
    .close_sent(close_sent),
    .close_sent_ctx(close_sent_ctx),
    .close_direct(close_direct),
    .close_direct_ctx(close_direct_ctx),
    .close_done(close_done),
    .close_done_ctx(close_done_ctx),
    .slot_free(slot_free_q),
    .slot_free_ctx(slot_free_ctx_q),
    .timeout_cfg(timeout_cfg),
    .ev_beat(ev_beat),
    .ev_unknown(ev_unknown),
    .ev_open(ev_open),
    .ev_noctx(ev_noctx),
    .ev_timeout(ev_timeout)
  );

  // trimmer
  logic [4*BANK_ROWS-1:0] row_state;
  logic [1:0]             merge_write;
  logic [2*ROW_BITS-1:0]  merge_row;
  logic                   merge_busy;
  logic [CTX_BITS-1:0]    merge_busy_ctx;
  logic                   credit_one;
  logic                   credit_spare;
  logic                   feed_busy;
  logic                   feed_draining;
  logic                   queue_open;
  logic                   queue_valid;
  logic [2:0]             queue_kind;
  logic [CTX_BITS-1:0]    queue_ctx;
  logic [15:0]            queue_handle;
  logic [5:0]             queue_count;
  logic [4:0]             queue_shift;
  logic [BEAT_BITS-1:0]   queue_data;
  logic                   queue_potential;
  logic                   queue_wait;
  logic                   merge_load;
  logic                   merge_window;
  logic [CTX_BITS-1:0]    merge_ctx;
  logic                   merge_first;
  logic                   merge_last;
  logic [2*ROW_BITS-1:0]  merge_rows;
  logic [63:0]            merge_mask;
  logic [63:0]            merge_below;
  logic [1:0]             merge_empty;
  logic [BEAT_BITS-1:0]   merge_data;
  logic [5:0]             merge_start;
  logic [1:0]             trim_vmap_read;
  logic [11:0]            trim_vmap_word;
  logic                   trim_block;
  logic [CTX_BITS-1:0]    trim_ctx;
  logic [2*ROW_BITS-1:0]  trim_row;
  logic                   trim_valid;
  logic [CTX_BITS-1:0]    trim_valid_ctx;
  logic                   ev_stale;
  logic [5:0]             ev_bytes_below;
  logic [5:0]             ev_bytes_beyond;

  sni_lane_trim u_trim (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .look_valid(look_valid),
    .look_kind(look_kind),
    .look_ctx(look_ctx),
    .look_alloc(look_alloc),
    .look_handle(look_handle),
    .look_seq(look_seq),
    .look_end(look_end),
    .look_next_row(look_next_row),
    .look_len(look_len),
    .look_first(look_first),
    .look_last(look_last),
    .look_data(look_data),
    .look_take(look_take),
    .table_head(table_head),
    .table_lap(table_lap),
    .table_offset0(table_offset0),
    .table_offset1(table_offset1),
    .table_offset2(table_offset2),
    .table_alloc(table_alloc),
    .table_live(table_live),
    .table_closing(table_closing),
    .row_state(row_state),
    .merge_write(merge_write),
    .merge_row(merge_row),
    .merge_busy(merge_busy),
    .merge_busy_ctx(merge_busy_ctx),
    .drain_closing(drain_closing),
    .drain_valid(drain_valid),
    .drain_ctx(drain_ctx),
    .drain_count(drain_count),
    .drain_pass(drain_pass),
    .queue_credit(credit_one),
    .queue_busy(feed_busy),
    .queue_draining(feed_draining),
    .queue_valid(queue_valid),
    .queue_open(queue_open),
    .queue_kind(queue_kind),
    .queue_ctx(queue_ctx),
    .queue_handle(queue_handle),
    .queue_count(queue_count),
    .queue_shift(queue_shift),
    .queue_data(queue_data),
    .queue_potential(queue_potential),
    .queue_wait(queue_wait),
    .close_sent(close_direct),
    .close_sent_ctx(close_direct_ctx),
    .bypass_valid(bypass_valid),
    .bypass_ctx(bypass_ctx),
    .bypass_head(bypass_head),
    .bypass_count(bypass_count),
    .merge_load(merge_load),
    .merge_window(merge_window),
    .merge_ctx(merge_ctx),
    .merge_first(merge_first),
    .merge_last(merge_last),
    .merge_rows(merge_rows),
    .merge_mask(merge_mask),
    .merge_below(merge_below),
    .merge_empty(merge_empty),
    .merge_data(merge_data),
    .merge_start(merge_start),
    .vmap_read(trim_vmap_read),
    .vmap_read_word(trim_vmap_word),
    .trim_block(trim_block),
    .trim_ctx(trim_ctx),
    .trim_row(trim_row),
    .stage_valid(trim_valid),
    .stage_ctx(trim_valid_ctx),
    .ev_stale(ev_stale),
    .ev_bytes_below(ev_bytes_below),
    .ev_bytes_beyond(ev_bytes_beyond)
  );

  // merge and window memories
  logic [1:0]             drain_vmap_read;
  logic [11:0]            drain_vmap_word;
  logic [1:0]             drain_data_read;
  logic [2*ROW_BITS-1:0]  drain_data_row;
  logic                   drain_clear;
  logic                   drain_clear_bank;
  logic [ROW_BITS-1:0]    drain_clear_row;
  logic [1:0]             vmap_wen;
  logic [11:0]            vmap_waddr;
  logic [127:0]           vmap_wdata;
  logic [127:0]           vmap_wmask;
  logic [1:0]             vmap_ren;
  logic [11:0]            vmap_raddr;
  logic [127:0]           vmap_rdata;
  logic [1:0]             data_wen;
  logic [2*ROW_BITS-1:0]  data_waddr;
  logic [BEAT_BITS-1:0]   data_wdata;
  logic [2*BEAT_BITS-1:0] data_wmask;
  logic [1:0]             data_ren;
  logic [2*ROW_BITS-1:0]  data_raddr;
  logic [2*BEAT_BITS-1:0] data_rdata;
  logic [1:0]             read_busy;
  logic                   work_valid;
  logic [CTX_BITS-1:0]    work_ctx;
  logic                   ev_conflict;

  sni_lane_merge u_merge (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .merge_load(merge_load),
    .merge_window(merge_window),
    .merge_ctx(merge_ctx),
    .merge_first(merge_first),
    .merge_last(merge_last),
    .merge_rows(merge_rows),
    .merge_mask(merge_mask),
    .merge_below(merge_below),
    .merge_empty(merge_empty),
    .merge_data(merge_data),
    .merge_start(merge_start),
    .trim_vmap_read(trim_vmap_read),
    .trim_vmap_word(trim_vmap_word),
    .drain_vmap_read(drain_vmap_read),
    .drain_vmap_word(drain_vmap_word),
    .drain_data_read(drain_data_read),
    .drain_data_row(drain_data_row),
    .drain_clear(drain_clear),
    .drain_clear_bank(drain_clear_bank),
    .drain_clear_row(drain_clear_row),
    .alloc_valid(alloc_valid),
    .alloc_ctx(alloc_ctx),
    .vmap_wen(vmap_wen),
    .vmap_waddr(vmap_waddr),
    .vmap_wdata(vmap_wdata),
    .vmap_wmask(vmap_wmask),
    .vmap_ren(vmap_ren),
    .vmap_raddr(vmap_raddr),
    .vmap_rdata(vmap_rdata),
    .data_wen(data_wen),
    .data_waddr(data_waddr),
    .data_wdata(data_wdata),
    .data_wmask(data_wmask),
    .data_ren(data_ren),
    .data_raddr(data_raddr),
    .data_rdata(data_rdata),
    .row_state(row_state),
    .merge_write(merge_write),
    .merge_row(merge_row),
    .merge_busy(merge_busy),
    .merge_busy_ctx(merge_busy_ctx),
    .read_busy(read_busy),
    .work_valid(work_valid),
    .work_ctx(work_ctx),
    .ev_conflict(ev_conflict)
  );

  // drain
  logic                   drain_claim;
  logic                   entry_valid;
  logic [2:0]             entry_kind;
  logic [CTX_BITS-1:0]    entry_ctx;
  logic [5:0]             entry_count;
  logic [4:0]             entry_shift;
  logic                   entry_bank;

  sni_lane_drain u_drain (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_hold(bist_mode_q),
    .table_head(table_head),
    .table_offset0(table_offset0),
    .table_closing(table_closing),
    .table_timeout(table_timeout),
    .alloc_valid(alloc_valid),
    .alloc_ctx(alloc_ctx),
    .bypass_valid(bypass_valid),
    .bypass_ctx(bypass_ctx),
    .row_state(row_state),
    .work_valid(work_valid),
    .work_ctx(work_ctx),
    .look_valid(look_valid),
    .look_ctx(look_ctx),
    .trim_valid(trim_valid),
    .trim_ctx(trim_valid_ctx),
    .trim_block(trim_block),
    .trim_row(trim_row),
    .merge_write(merge_write),
    .merge_row(merge_row),
    .merge_busy(merge_busy),
    .merge_busy_ctx(merge_busy_ctx),
    .read_busy(read_busy),
    .trim_vmap_read(trim_vmap_read),
    .credit_one(credit_one),
    .credit_spare(credit_spare),
    .queue_potential(queue_potential),
    .queue_wait(queue_wait),
    .vmap_rdata(vmap_rdata),
    .drain_valid(drain_valid),
    .drain_ctx(drain_ctx),
    .drain_head(drain_head),
    .drain_wrap(drain_wrap),
    .drain_count(drain_count),
    .drain_pass(drain_pass),
    .drain_clear(drain_clear),
    .drain_clear_bank(drain_clear_bank),
    .drain_clear_row(drain_clear_row),
    .drain_data_read(drain_data_read),
    .drain_data_row(drain_data_row),
    .drain_vmap_read(drain_vmap_read),
    .drain_vmap_word(drain_vmap_word),
    .queue_claim(drain_claim),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_ctx(entry_ctx),
    .entry_count(entry_count),
    .entry_shift(entry_shift),
    .entry_bank(entry_bank),
    .close_sent(close_sent),
    .close_sent_ctx(close_sent_ctx),
    .closing_current(drain_closing)
  );

  // in-order queue producer
  logic                 iq_valid;
  logic [2:0]           iq_kind;
  logic [3:0]           iq_ctx;
  logic [15:0]          iq_handle;
  logic [BEAT_BITS-1:0] iq_data;
  logic [5:0]           iq_count;
  logic [1:0]           iq_credit;
  logic                 iq_open_valid;
  logic [3:0]           iq_open_ctx;
  logic [15:0]          iq_open_handle;

  sni_lane_feed u_feed (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .trim_valid(queue_valid),
    .trim_kind(queue_kind),
    .trim_ctx(queue_ctx),
    .trim_handle(queue_handle),
    .trim_count(queue_count),
    .trim_shift(queue_shift),
    .trim_data(queue_data),
    .trim_claim(queue_valid),
    .trim_open(queue_open),
    .side_open(side_open),
    .side_open_ctx(side_open_ctx),
    .side_open_handle(side_open_handle),
    .drain_valid(entry_valid),
    .drain_kind(entry_kind),
    .drain_ctx(entry_ctx),
    .drain_count(entry_count),
    .drain_shift(entry_shift),
    .drain_bank(entry_bank),
    .drain_claim(drain_claim),
    .window_data(data_rdata),
    .credit_one(credit_one),
    .credit_spare(credit_spare),
    .busy(feed_busy),
    .draining(feed_draining),
    .iq_valid(iq_valid),
    .iq_kind(iq_kind),
    .iq_ctx(iq_ctx),
    .iq_handle(iq_handle),
    .iq_data(iq_data),
    .iq_count(iq_count),
    .iq_credit(iq_credit),
    .iq_open_valid(iq_open_valid),
    .iq_open_ctx(iq_open_ctx),
    .iq_open_handle(iq_open_handle)
  );

  // record walker and name unit
  logic                 nm_valid;
  logic [3:0]           nm_ctx;
  logic [BEAT_BITS-1:0] nm_data;
  logic [5:0]           nm_count;
  logic                 rec_valid;
  logic [3:0]           rec_ctx;
  logic                 rec_slot;
  logic [15:0]          rec_handle;
  logic [7:0]           rec_status;
  logic                 name_ready;
  logic                 ev_record;

  sni_lane_walker u_walker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .iq_valid(iq_valid),
    .iq_kind(iq_kind),
    .iq_ctx(iq_ctx),
    .iq_handle(iq_handle),
    .iq_data(iq_data),
    .iq_count(iq_count),
    .iq_credit(iq_credit),
    .iq_open_valid(iq_open_valid),
    .iq_open_ctx(iq_open_ctx),
    .iq_open_handle(iq_open_handle),
    .close_done(close_done),
    .close_done_ctx(close_done_ctx),
    .nm_valid(nm_valid),
    .nm_ctx(nm_ctx),
    .nm_data(nm_data),
    .nm_count(nm_count),
    .rec_valid(rec_valid),
    .rec_ctx(rec_ctx),
    .rec_slot(rec_slot),
    .rec_handle(rec_handle),
    .rec_status(rec_status),
    .name_ready(name_ready),
    .ev_record(ev_record)
  );

  sni_lane_name u_name (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .nm_valid(nm_valid),
    .nm_ctx(nm_ctx),
    .nm_data(nm_data),
    .nm_count(nm_count),
    .rec_valid(rec_valid),
    .rec_ctx(rec_ctx),
    .rec_slot(rec_slot),
    .rec_handle(rec_handle),
    .rec_status(rec_status),
    .name_ready(name_ready),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_record(res_record),
    .res_ctx(res_ctx),
    .res_slot(res_slot),
    .res_data(res_data),
    .res_meta(res_meta),
    .res_grant(grant_q)
  );

  // configuration and counters
  sni_lane_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lreg_valid(lreg_valid_q),
    .lreg_write(lreg_write_q),
    .lreg_addr(lreg_addr_q),
    .lreg_wdata(lreg_wdata_q),
    .lreg_rdata(lreg_rdata_d),
    .timeout_cfg(timeout_cfg),
    .ev_beat(ev_beat),
    .ev_unknown(ev_unknown),
    .ev_stale(ev_stale),
    .ev_open(ev_open),
    .ev_noctx(ev_noctx),
    .ev_timeout(ev_timeout),
    .ev_record(ev_record),
    .ev_conflict(ev_conflict),
    .ev_bytes_below(ev_bytes_below),
    .ev_bytes_beyond(ev_bytes_beyond)
  );

  // memory BIST
  logic [LANE_MACROS-1:0]    bist_ren;
  logic [LANE_MACROS-1:0]    bist_wen;
  logic [6:0]                bist_addr;
  logic [63:0]               bist_wdata;
  logic [63:0]               bist_wmask;
  logic [LANE_MACROS*64-1:0] bist_rdata;

  sni_bist #(
    .MACROS(LANE_MACROS),
    .DATA_BITS(64),
    .ADDR_BITS(7),
    .MACRO_ADDR_BITS({4'd6, 4'd6, {8{4'd7}}}),
    .MACRO_MASKED({LANE_MACROS{1'b1}}),
    .MACRO_DATA_BITS({LANE_MACROS{10'd64}})
  ) u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(bist_start_q),
    .done(bist_done_d),
    .fail(bist_fail_d),
    .bist_ren(bist_ren),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .rdata(bist_rdata)
  );

  // window data, four macros a bank holding bytes 8m to 8m+7 of a row
  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_bank0
    sni_sram_128x64 u_bank0_data (
      .wclk(core_clk),
      .rclk(core_clk),
      .wen(data_wen[0]),
      .waddr(data_waddr[0 +: ROW_BITS]),
      .wdata(data_wdata[64*m +: 64]),
      .wmask(data_wmask[64*m +: 64]),
      .ren(data_ren[0]),
      .raddr(data_raddr[0 +: ROW_BITS]),
      .rdata(data_rdata[64*m +: 64]),
      .bist_mode(bist_mode_q),
      .bist_wen(bist_wen[MACRO_BANK0_DATA + m]),
      .bist_waddr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_wmask(bist_wmask),
      .bist_ren(bist_ren[MACRO_BANK0_DATA + m]),
      .bist_raddr(bist_addr)
    );
    assign bist_rdata[64*(MACRO_BANK0_DATA + m) +: 64] = data_rdata[64*m +: 64];
  end

  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_bank1
    sni_sram_128x64 u_bank1_data (
      .wclk(core_clk),
      .rclk(core_clk),
      .wen(data_wen[1]),
      .waddr(data_waddr[ROW_BITS +: ROW_BITS]),
      .wdata(data_wdata[64*m +: 64]),
      .wmask(data_wmask[BEAT_BITS + 64*m +: 64]),
      .ren(data_ren[1]),
      .raddr(data_raddr[ROW_BITS +: ROW_BITS]),
      .rdata(data_rdata[BEAT_BITS + 64*m +: 64]),
      .bist_mode(bist_mode_q),
      .bist_wen(bist_wen[MACRO_BANK1_DATA + m]),
      .bist_waddr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_wmask(bist_wmask),
      .bist_ren(bist_ren[MACRO_BANK1_DATA + m]),
      .bist_raddr(bist_addr)
    );
    assign bist_rdata[64*(MACRO_BANK1_DATA + m) +: 64] = data_rdata[BEAT_BITS + 64*m +: 64];
  end

  // valid maps, two rows a word
  sni_sram_64x64 u_vmap0 (
    .wclk(core_clk),
    .rclk(core_clk),
    .wen(vmap_wen[0]),
    .waddr(vmap_waddr[0 +: 6]),
    .wdata(vmap_wdata[0 +: 64]),
    .wmask(vmap_wmask[0 +: 64]),
    .ren(vmap_ren[0]),
    .raddr(vmap_raddr[0 +: 6]),
    .rdata(vmap_rdata[0 +: 64]),
    .bist_mode(bist_mode_q),
    .bist_wen(bist_wen[MACRO_VMAP0]),
    .bist_waddr(bist_addr[5:0]),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .bist_ren(bist_ren[MACRO_VMAP0]),
    .bist_raddr(bist_addr[5:0])
  );

  sni_sram_64x64 u_vmap1 (
    .wclk(core_clk),
    .rclk(core_clk),
    .wen(vmap_wen[1]),
    .waddr(vmap_waddr[6 +: 6]),
    .wdata(vmap_wdata[64 +: 64]),
    .wmask(vmap_wmask[64 +: 64]),
    .ren(vmap_ren[1]),
    .raddr(vmap_raddr[6 +: 6]),
    .rdata(vmap_rdata[64 +: 64]),
    .bist_mode(bist_mode_q),
    .bist_wen(bist_wen[MACRO_VMAP1]),
    .bist_waddr(bist_addr[5:0]),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .bist_ren(bist_ren[MACRO_VMAP1]),
    .bist_raddr(bist_addr[5:0])
  );

  assign bist_rdata[64*MACRO_VMAP0 +: 64] = vmap_rdata[0 +: 64];
  assign bist_rdata[64*MACRO_VMAP1 +: 64] = vmap_rdata[64 +: 64];

endmodule
