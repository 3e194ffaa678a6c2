`timescale 1ns/1ps

module lane_unit_tb;
  import sni_pkg::*;
  import sni_lane_pkg::*;

  localparam int FLOWS = 160;
  localparam int FLOW_BYTES = 4096;
  localparam int WINDOW_BYTES = 64 * ROWS_PER_CTX;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [BEAT_BITS-1:0] disp_data = '0;
  logic [SIDE_BITS-1:0] disp_side = '0;
  logic disp_credit;
  logic res_valid;
  logic res_seq;
  logic res_record;
  logic [3:0] res_ctx;
  logic res_slot;
  logic [BEAT_BITS-1:0] res_data;
  logic [31:0] res_meta;
  logic res_grant = 1'b0;
  logic slot_free = 1'b0;
  logic [3:0] slot_free_ctx = '0;
  logic lreg_valid = 1'b0;
  logic lreg_write = 1'b0;
  logic [5:0] lreg_addr = '0;
  logic [31:0] lreg_wdata = '0;
  logic [31:0] lreg_rdata;
  logic bist_done;
  logic [LANE_MACROS-1:0] bist_fail;
  logic [SCAN_CHAINS_LANE-1:0] scan_out;

  always #0.4445 core_clk = !core_clk;

  sni_lane dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .disp_valid(disp_valid), .disp_data(disp_data), .disp_side(disp_side), .disp_credit(disp_credit),
    .res_valid(res_valid), .res_seq(res_seq), .res_record(res_record), .res_ctx(res_ctx),
    .res_slot(res_slot), .res_data(res_data), .res_meta(res_meta), .res_grant(res_grant),
    .slot_free(slot_free), .slot_free_ctx(slot_free_ctx),
    .lreg_valid(lreg_valid), .lreg_write(lreg_write), .lreg_addr(lreg_addr), .lreg_wdata(lreg_wdata),
    .lreg_rdata(lreg_rdata), .bist_mode(1'b0), .bist_start(1'b0), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // flows
  logic [7:0]  truth [FLOWS][FLOW_BYTES];
  logic [31:0] flow_base [FLOWS];
  logic [15:0] flow_handle [FLOWS];
  logic [7:0]  got [FLOWS][FLOW_BYTES];
  int          got_count [FLOWS];
  bit          flow_opened [FLOWS];
  bit          flow_closed [FLOWS];
  bit          flow_timed_out [FLOWS];
  bit          flow_noctx [FLOWS];
  int          flow_close_bytes [FLOWS];
  int          ctx_flow [16];
  int          next_flow = 0;
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic int new_flow(input logic [31:0] base);
    int f;
    f = next_flow;
    next_flow++;
    got_count[f] = 0;
    model_next[f] = 0;
    for (int i = 0; i < FLOW_BYTES; i++) model_held[f][i] = 0;
    flow_opened[f] = 0;
    flow_closed[f] = 0;
    flow_noctx[f] = 0;
    flow_timed_out[f] = 0;
    flow_base[f] = base;
    flow_handle[f] = 16'h1000 + 16'(f * 37);
    for (int i = 0; i < FLOW_BYTES; i++) truth[f][i] = 8'($urandom);
    return f;
  endfunction

  // byte model of the window rules with the drain taken as immediate
  bit model_held [FLOWS][FLOW_BYTES];
  int model_next [FLOWS];
  int model_below = 0;
  int model_beyond = 0;

  function automatic void model_segment(input int f, input int offset, input int len);
    int done;
    done = 0;
    while (done < len) begin
      int n;
      int limit;
      n = (len - done) > 32 ? 32 : len - done;
      limit = model_next[f] - int'((flow_base[f] + 32'(model_next[f])) & 32'd31) + WINDOW_BYTES;
      for (int k = 0; k < n; k++) begin
        int at;
        at = offset + done + k;
        if (at < model_next[f]) model_below++;
        else if (at >= limit) model_beyond++;
        else model_held[f][at] = 1;
      end
      while (model_next[f] < FLOW_BYTES && model_held[f][model_next[f]]) model_next[f]++;
      done += n;
    end
  endfunction

  task automatic send_segment(input int f, input int offset, input int len);
    model_segment(f, offset, len);
    push_segment(f, offset, len);
  endtask

  function automatic int flow_of_handle(input logic [15:0] handle);
    for (int f = 0; f < next_flow; f++) if (flow_handle[f] == handle) return f;
    return -1;
  endfunction

  // beat queue and credits
  logic [BEAT_BITS-1:0] send_data [$];
  logic [SIDE_BITS-1:0] send_side [$];
  int credits = LANE_CREDITS;
  longint beats_sent = 0;
  longint first_send_cycle = -1;
  longint last_send_cycle = 0;
  longint stall_cycles = 0;
  longint send_stamp [$];

  function automatic logic [SIDE_BITS-1:0] side(input logic [15:0] handle, input logic [31:0] seq,
                                                 input int len, input bit first, input bit last,
                                                 input bit open, input bit close);
    logic [SIDE_BITS-1:0] s;
    s = '0;
    s[15:0] = handle;
    s[47:16] = seq;
    s[53:48] = 6'(len);
    s[54] = first;
    s[55] = last;
    s[56] = open;
    s[57] = close;
    return s;
  endfunction

  task automatic push_open(input int f);
    send_data.push_back('0);
    send_side.push_back(side(flow_handle[f], flow_base[f], 0, 1, 1, 1, 0));
  endtask

  task automatic push_close(input int f);
    send_data.push_back('0);
    send_side.push_back(side(flow_handle[f], flow_base[f], 0, 1, 1, 0, 1));
  endtask

  // one segment of flow bytes [offset, offset+len), optionally with bytes flipped at one position
  task automatic push_segment(input int f, input int offset, input int len, input int flip = -1);
    int done;
    done = 0;
    while (done < len) begin
      int n;
      logic [BEAT_BITS-1:0] d;
      n = (len - done) > 32 ? 32 : len - done;
      d = '0;
      for (int k = 0; k < n; k++) begin
        d[8*k +: 8] = truth[f][offset + done + k];
        if (offset + done + k == flip) d[8*k +: 8] = ~truth[f][offset + done + k];
      end
      send_data.push_back(d);
      send_side.push_back(side(flow_handle[f], flow_base[f] + 32'(offset + done), n, done == 0, done + n >= len, 0, 0));
      done += n;
    end
  endtask

  // driver
  always @(posedge core_clk) begin
    if (disp_credit && core_rst_n) credits <= credits + 1 - ((send_data.size() != 0 && credits > 0 && core_rst_n) ? 1 : 0);
    else if (send_data.size() != 0 && credits > 0 && core_rst_n) credits <= credits - 1;
    if (send_data.size() != 0 && credits > 0 && core_rst_n) begin
      disp_valid <= 1'b1;
      disp_data <= send_data.pop_front();
      disp_side <= send_side.pop_front();
      beats_sent++;
      if (first_send_cycle < 0) first_send_cycle = cycle;
      last_send_cycle = cycle;
      send_stamp.push_back(cycle);
    end else begin
      disp_valid <= 1'b0;
      if (send_data.size() != 0) stall_cycles++;
    end
  end

  // no unknown control output once reset has acted
  int reset_age = 0;
  always @(posedge core_clk) begin
    reset_age <= core_rst_n ? reset_age + 1 : 0;
    if (reset_age > 2) begin
      if ($isunknown({disp_credit, res_valid, lreg_rdata, bist_done, bist_fail})) begin
        $display("ERROR %0d unknown value on a lane output", cycle);
        errors++;
      end
      if (res_valid && $isunknown({res_seq, res_record, res_ctx, res_slot, res_meta})) begin
        $display("ERROR %0d unknown result fields", cycle);
        errors++;
      end
      if ($isunknown(dut.iq_valid) || (dut.iq_valid && $isunknown({dut.iq_kind, dut.iq_ctx, dut.iq_count}))) begin
        $display("ERROR %0d unknown queue entry", cycle);
        errors++;
      end
    end
  end

  // trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");
  always @(negedge core_clk) begin
    if (trace && dut.u_trim.judge)
      $display("%0d S3 ctx %0d seq %h len %0d d %0d corr %0d dn %0d bypass %b window %b hold %b kept %b inwin %b drop %b empty %b below %0d closenow %b qok %b cred %0d qv %b",
        cycle, dut.u_trim.ctx, dut.u_trim.seq, dut.u_trim.len, $signed(dut.u_trim.distance_now), dut.u_trim.correction,
        $signed(dut.u_trim.delta_now[0]), dut.u_trim.bypass, dut.u_trim.window, dut.u_trim.hold, dut.u_trim.kept,
        dut.u_trim.in_window, dut.u_trim.drop_beyond, dut.u_trim.half_empty, dut.u_trim.below, dut.u_trim.close_now, dut.u_trim.queue_ok, dut.u_feed.credits, dut.u_trim.queue_valid);
    if (trace && (dut.u_buffer.head_valid || dut.in_valid))
      $display("%0d BUF count %0d in %b in_seq %h head %b head_seq %h pop %b rp %0d wp %0d", cycle, dut.u_buffer.count,
        dut.in_valid, dut.in_side[47:16], dut.u_buffer.head_valid, dut.u_buffer.head_side[47:16], dut.head_pop,
        dut.u_buffer.read_pointer, dut.u_buffer.write_pointer);
    if (trace && dut.iq_valid)
      $display("%0d IQ kind %0d ctx %0d count %0d", cycle, dut.iq_kind, dut.iq_ctx, dut.iq_count);
    if (trace && dut.u_drain.cur_valid)
      $display("%0d DR ctx %0d phase %0d head %h row %0d.%0d state %0d blocked %b fire %b read %b close %b rel %b",
        cycle, dut.u_drain.cur_ctx, dut.u_drain.phase, dut.u_drain.cur_head, dut.u_drain.cur_bank, dut.u_drain.cur_row,
        dut.u_drain.head_state, dut.u_drain.blocked, dut.u_drain.fire, dut.u_drain.read_valid, dut.u_drain.send_close, dut.u_drain.release_ctx);
  end

  // stall reasons
  longint count_wait_free = 0;
  longint count_bypass_lost = 0;
  longint count_open_wait = 0;
  longint count_hold = 0;
  longint count_refresh = 0;
  longint count_drain [8];
  longint count_s3_idle = 0;
  longint count_entries = 0;
  longint count_s2_stall = 0;
  always @(posedge core_clk) begin
    // a trimmer entry that meets the drain waits one cycle in the feed; the drain never meets it there
    if (core_rst_n && dut.u_feed.drain_valid && dut.u_feed.park_valid) begin
      $display("ERROR %0d queue entry from the drain meets a parked entry", cycle);
      errors++;
    end
    if (core_rst_n && int'(dut.u_feed.credits) > IQ_DEPTH) begin
      $display("ERROR %0d queue credits %0d", cycle, dut.u_feed.credits);
      errors++;
    end
    if (!dut.u_drain.cur_valid) count_drain[0]++;
    else if (dut.u_drain.fire) count_drain[1]++;
    else if (dut.u_drain.phase == 1) count_drain[2]++;
    else if (dut.u_drain.phase == 2) count_drain[3]++;
    else if (dut.u_drain.blocked) count_drain[4]++;
    else if (!dut.u_drain.credit_ok) count_drain[5]++;
    else if (!dut.u_drain.port_ok) count_drain[6]++;
    else count_drain[7]++;
    if (!dut.u_trim.trim_valid) count_s3_idle++;
    if (dut.iq_valid) count_entries++;
    if (dut.look_valid && !dut.look_take) count_s2_stall++;
    if (dut.u_ctx.head_valid && dut.u_ctx.wait_free) count_wait_free++;
    if (dut.u_trim.judge && dut.u_trim.is_data && dut.u_trim.window && (dut.u_trim.distance_now[12] || dut.u_trim.distance_now == 0)) count_bypass_lost++;
    if (dut.u_trim.judge && dut.u_trim.needs_queue && !dut.u_trim.queue_ok) count_open_wait++;
    if (dut.u_trim.hold) count_hold++;
    if (dut.u_trim.refresh) count_refresh++;
  end

  // in-order queue monitor
  longint latency_sum = 0;
  int     latency_count = 0;
  int     latency_max = 0;
  bit     latency_probe = 0;
  longint probe_cycle = 0;
  bit     measure_latency = 0;
  int     noctx_count = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.iq_open_valid) begin
      int f;
      f = flow_of_handle(dut.iq_open_handle);
      if (f < 0) begin
        $display("ERROR open for unknown handle %h", dut.iq_open_handle);
        errors++;
      end else begin
        ctx_flow[dut.iq_open_ctx] = f;
        flow_opened[f] = 1;
      end
    end
    if (core_rst_n && dut.iq_valid) begin
      int f;
      case (dut.iq_kind)
        IQ_NOCTX: begin
          f = flow_of_handle(dut.iq_handle);
          if (f >= 0) flow_noctx[f] = 1;
          noctx_count++;
        end
        IQ_DATA, IQ_DATA_CLOSE, IQ_DATA_TIMEOUT: begin
          f = ctx_flow[dut.iq_ctx];
          if (flow_closed[f]) begin
            $display("ERROR data after close, flow %0d", f);
            errors++;
          end
          for (int k = 0; k < dut.iq_count; k++) begin
            if (got_count[f] < FLOW_BYTES) got[f][got_count[f]] = dut.iq_data[8*k +: 8];
            got_count[f]++;
          end
          if (latency_probe) begin
            latency_probe = 0;
            latency_sum += cycle - probe_cycle;
            latency_count++;
            if (cycle - probe_cycle > latency_max) latency_max = int'(cycle - probe_cycle);
          end
          if (dut.iq_kind != IQ_DATA) begin
            flow_closed[f] = 1;
            flow_timed_out[f] = dut.iq_kind == IQ_DATA_TIMEOUT;
            flow_close_bytes[f] = got_count[f];
          end
        end
        IQ_CLOSE, IQ_TIMEOUT: begin
          f = ctx_flow[dut.iq_ctx];
          flow_closed[f] = 1;
          flow_timed_out[f] = dut.iq_kind == IQ_TIMEOUT;
          flow_close_bytes[f] = got_count[f];
        end
        default: begin
          $display("ERROR unknown queue kind %0d", dut.iq_kind);
          errors++;
        end
      endcase
    end
  end

  // result bus: grant every transfer, free the slot after a record leaves
  bit   hold_slot_free = 0;
  int   free_wait [$];
  logic last_taken_seq = 1'b0;
  bit   taken_any = 0;

  always @(posedge core_clk) begin
    res_grant <= 1'b0;
    slot_free <= 1'b0;
    if (core_rst_n && res_valid && !res_grant && (!taken_any || res_seq != last_taken_seq)) begin
      res_grant <= 1'b1;
      last_taken_seq <= res_seq;
      taken_any = 1;
      if (res_record && res_slot) free_wait.push_back(int'(res_ctx));
    end
    if (!hold_slot_free && free_wait.size() != 0) begin
      slot_free <= 1'b1;
      slot_free_ctx <= 4'(free_wait.pop_front());
    end
  end

  // register access
  task automatic reg_read(input logic [5:0] addr, output logic [31:0] value);
    @(negedge core_clk);
    lreg_valid = 1'b1;
    lreg_write = 1'b0;
    lreg_addr = addr;
    @(negedge core_clk);
    lreg_valid = 1'b0;
    repeat (LREG_LATENCY - 1) @(negedge core_clk);
    value = lreg_rdata;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] value);
    @(negedge core_clk);
    lreg_valid = 1'b1;
    lreg_write = 1'b1;
    lreg_addr = addr;
    lreg_wdata = value;
    @(negedge core_clk);
    lreg_valid = 1'b0;
    lreg_write = 1'b0;
  endtask

  logic [31:0] base_count [16];

  task automatic snapshot_counters();
    for (int a = 1; a <= 10; a++) reg_read(6'(a), base_count[a]);
  endtask

  task automatic expect_count(input string name, input logic [5:0] addr, input int expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (int'(value - base_count[addr]) != expected) begin
      $display("ERROR %s: counted %0d, expected %0d", name, value - base_count[addr], expected);
      errors++;
    end
  endtask

  task automatic wait_idle(input int quiet = 200);
    int still;
    still = 0;
    while (still < quiet) begin
      @(posedge core_clk);
      if (send_data.size() == 0 && !disp_valid && !dut.iq_valid) still++;
      else still = 0;
    end
  endtask

  task automatic expect_stream(input string name, input int f, input int length, input bit closed);
    if (got_count[f] != length) begin
      $display("ERROR %s: flow %0d delivered %0d bytes, expected %0d", name, f, got_count[f], length);
      errors++;
    end
    for (int i = 0; i < got_count[f] && i < length && i < FLOW_BYTES; i++) begin
      if (got[f][i] !== truth[f][i]) begin
        $display("ERROR %s: flow %0d byte %0d is %h, expected %h", name, f, i, got[f][i], truth[f][i]);
        errors++;
        break;
      end
    end
    if (closed && !flow_closed[f]) begin
      $display("ERROR %s: flow %0d not closed", name, f);
      errors++;
    end
    if (closed && flow_closed[f] && flow_close_bytes[f] != length) begin
      $display("ERROR %s: flow %0d closed after %0d bytes of %0d", name, f, flow_close_bytes[f], length);
      errors++;
    end
  endtask

  task automatic check(input string name, input int start_errors);
    if (errors == start_errors) $display("pass  %s", name);
    else $display("FAIL  %s", name);
  endtask

  // directed cases
  task automatic case_in_order();
    int f;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    f = new_flow(32'h0001_0000);
    push_open(f);
    push_segment(f, 0, 300);
    push_close(f);
    wait_idle();
    expect_stream("in order", f, 300, 1);
    expect_count("beats", LREG_BEATS, 12);
    check("in_order", start_errors);
  endtask

  task automatic case_latency();
    int f;
    int start_errors;
    start_errors = errors;
    f = new_flow(32'h0002_0000);
    push_open(f);
    wait_idle(50);
    @(posedge core_clk);
    latency_probe = 1;
    probe_cycle = cycle + 1;
    push_segment(f, 0, 32);
    wait_idle(50);
    push_close(f);
    wait_idle();
    expect_stream("latency", f, 32, 1);
    $display("FIGURE lane_iq_latency_cycles %0d", latency_max);
    check("latency", start_errors);
  endtask

  // the beat behind a window write to the same row must not bypass
  task automatic case_row_state_race();
    int f;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    f = new_flow(32'h0003_0000);
    push_open(f);
    wait_idle(50);
    push_segment(f, 16, 32);
    push_segment(f, 0, 32);
    push_segment(f, 48, 40);
    push_close(f);
    wait_idle();
    expect_stream("row state race", f, 88, 1);
    expect_count("conflicts", LREG_CONFLICTS, 0);
    check("row_state_race", start_errors);
  endtask

  // close right behind the gap fill: every byte start_errors the close entry
  task automatic case_close_behind_data();
    int f;
    int start_errors;
    start_errors = errors;
    f = new_flow(32'h0004_0000);
    push_open(f);
    push_segment(f, 100, 200);
    push_segment(f, 0, 100);
    push_close(f);
    wait_idle();
    expect_stream("close behind data", f, 300, 1);
    check("close_behind_data", start_errors);
  endtask

  // in-order beats that bypass the window up to a held row: the held row leaves before the close
  task automatic case_bypass_onto_held();
    int f;
    int start_errors;
    start_errors = errors;
    f = new_flow(32'h0008_0000);
    push_open(f);
    push_segment(f, 64, 32);
    wait_idle(50);
    push_segment(f, 0, 32);
    push_segment(f, 32, 32);
    wait_idle(100);
    if (got_count[f] != 96) begin
      $display("ERROR bypass onto held: %0d bytes delivered before the close, expected 96", got_count[f]);
      errors++;
    end
    push_close(f);
    wait_idle();
    expect_stream("bypass onto held", f, 96, 1);
    check("bypass_onto_held", start_errors);
  endtask

  // queue credits withheld: in-order data waits at the trimmer, none goes to the window or is dropped
  task automatic case_drain_behind();
    int f;
    int start_errors;
    int window_beats;
    start_errors = errors;
    snapshot_counters();
    f = new_flow(32'h0005_0000);
    push_open(f);
    wait_idle(50);
    // the lane sees no queue credit while its count keeps going
    fork
      begin
        force dut.u_feed.credit_one = 1'b0;
        force dut.u_feed.credit_spare = 1'b0;
        window_beats = 0;
        repeat (600) begin
          @(posedge core_clk);
          if (dut.u_trim.window === 1'b1) window_beats++;
        end
        if (dut.u_trim.credit_wait !== 1'b1) begin
          $display("ERROR drain behind: no in-order beat waiting for a queue credit");
          errors++;
        end
        if (window_beats != 0) begin
          $display("ERROR drain behind: %0d in-order beats went to the window without a credit", window_beats);
          errors++;
        end
        release dut.u_feed.credit_one;
        release dut.u_feed.credit_spare;
      end
      begin
        push_segment(f, 0, WINDOW_BYTES + 700);
      end
    join
    push_close(f);
    wait_idle();
    expect_stream("drain behind", f, WINDOW_BYTES + 700, 1);
    expect_count("bytes beyond", LREG_BYTES_BEYOND, 0);
    check("drain_behind", start_errors);
  endtask

  // all contexts busy: an open waits for a closed flow's record, and is refused only when all are active
  task automatic case_context_exhaustion();
    int f [CONTEXTS + 1];
    int extra;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    // records may leave before the close, so every slot release is held back here
    hold_slot_free = 1;
    for (int i = 0; i < CONTEXTS; i++) begin
      f[i] = new_flow(32'h0010_0000 + 32'(i) * 32'h1000);
      push_open(f[i]);
      push_segment(f[i], 0, 40);
    end
    wait_idle();
    extra = new_flow(32'h0020_0000);
    push_open(extra);
    wait_idle();
    if (!flow_noctx[extra]) begin
      $display("ERROR exhaustion: open with every context active not refused");
      errors++;
    end
    expect_count("no context", LREG_NO_CONTEXT, 1);
    push_close(f[0]);
    wait_idle();
    f[CONTEXTS] = new_flow(32'h0030_0000);
    push_open(f[CONTEXTS]);
    push_segment(f[CONTEXTS], 0, 64);
    repeat (300) @(posedge core_clk);
    if (flow_opened[f[CONTEXTS]] || flow_noctx[f[CONTEXTS]]) begin
      $display("ERROR exhaustion: open did not wait for the closed flow's record");
      errors++;
    end
    hold_slot_free = 0;
    wait_idle();
    if (!flow_opened[f[CONTEXTS]]) begin
      $display("ERROR exhaustion: waiting open never got a context");
      errors++;
    end
    expect_count("no context", LREG_NO_CONTEXT, 1);
    for (int i = 1; i <= CONTEXTS; i++) push_close(f[i]);
    wait_idle();
    for (int i = 1; i < CONTEXTS; i++) expect_stream("exhaustion", f[i], 40, 1);
    expect_stream("exhaustion", f[CONTEXTS], 64, 1);
    check("context_exhaustion", start_errors);
  endtask

  // an open waiting for a context lets other flows' beats pass; a second open and the waiting flow's data wait
  task automatic case_held_open();
    int f [CONTEXTS];
    int held;
    int second;
    int passed;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    hold_slot_free = 1;
    for (int i = 0; i < CONTEXTS; i++) begin
      f[i] = new_flow(32'h0040_0000 + 32'(i) * 32'h1000);
      push_open(f[i]);
      push_segment(f[i], 0, 40);
    end
    wait_idle();
    push_close(f[0]);
    wait_idle();
    held = new_flow(32'h0050_0000);
    push_open(held);
    passed = got_count[f[1]];
    push_segment(f[1], 40, 64);
    wait_idle();
    if (got_count[f[1]] != passed + 64) begin
      $display("ERROR held open: %0d bytes of another flow passed the waiting open, expected 64",
               got_count[f[1]] - passed);
      errors++;
    end
    if (flow_opened[held] || flow_noctx[held]) begin
      $display("ERROR held open: open did not wait for the closed flow's record");
      errors++;
    end
    second = new_flow(32'h0060_0000);
    push_open(second);
    push_segment(held, 0, 96);
    push_segment(f[2], 40, 32);
    repeat (150) @(posedge core_clk);
    if (flow_opened[second] || flow_noctx[second]) begin
      $display("ERROR held open: a second open passed the waiting one");
      errors++;
    end
    if (got_count[f[2]] != 40 || got_count[held] != 0) begin
      $display("ERROR held open: beats behind the second open were taken");
      errors++;
    end
    hold_slot_free = 0;
    wait_idle();
    if (!flow_opened[held]) begin
      $display("ERROR held open: waiting open never got a context");
      errors++;
    end
    if (!flow_noctx[second]) begin
      $display("ERROR held open: second open not refused with every context active");
      errors++;
    end
    expect_count("no context", LREG_NO_CONTEXT, 1);
    for (int i = 1; i < CONTEXTS; i++) push_close(f[i]);
    push_close(held);
    wait_idle();
    expect_stream("held open", f[1], 104, 1);
    expect_stream("held open", f[2], 72, 1);
    for (int i = 3; i < CONTEXTS; i++) expect_stream("held open", f[i], 40, 1);
    expect_stream("held open", held, 96, 1);
    check("held_open", start_errors);
  endtask

  // identical retransmission back to back counts nothing, a differing one counts once
  task automatic case_retransmission();
    int f;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    f = new_flow(32'h0006_0000);
    push_open(f);
    wait_idle(50);
    push_segment(f, 64, 32);
    push_segment(f, 64, 32);
    wait_idle(50);
    expect_count("identical copy", LREG_CONFLICTS, 0);
    push_segment(f, 64, 32, 70);
    push_segment(f, 64, 64, 90);
    wait_idle(50);
    expect_count("differing copies", LREG_CONFLICTS, 2);
    // unaligned copies across both banks, the second differing in its second row
    push_segment(f, 80, 32);
    push_segment(f, 80, 32, 100);
    wait_idle(50);
    expect_count("unaligned copies", LREG_CONFLICTS, 3);
    push_segment(f, 0, 64);
    push_close(f);
    wait_idle();
    expect_stream("retransmission", f, 128, 1);
    check("retransmission", start_errors);
  endtask

  // gap fill that differs from held bytes: first copy stays, one count
  task automatic case_gap_conflict();
    int f;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    f = new_flow(32'h0007_0000);
    push_open(f);
    wait_idle(50);
    push_segment(f, 16, 32);
    wait_idle(50);
    push_segment(f, 0, 32, 20);
    push_close(f);
    wait_idle();
    expect_stream("gap conflict", f, 48, 1);
    expect_count("gap conflict", LREG_CONFLICTS, 1);
    check("gap_conflict", start_errors);
  endtask

  // timeout with held bytes, then a new flow in the same context reads none of them
  task automatic case_timeout_reuse();
    int a;
    int b;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    reg_write(LREG_TIMEOUT, 32'd2);
    a = new_flow(32'h0000_1000);
    push_open(a);
    push_segment(a, 0, 64);
    push_segment(a, 'h100, 96);
    push_segment(a, 'h180, 64);
    wait_idle(400);
    if (!flow_timed_out[a]) begin
      $display("ERROR timeout: flow not timed out");
      errors++;
    end
    expect_stream("timeout", a, 64, 1);
    reg_write(LREG_TIMEOUT, 32'(IDLE_TIMEOUT_RESET));
    b = new_flow(32'h0000_5000);
    push_open(b);
    push_segment(b, 'h120, 100);
    push_segment(b, 0, 'h120);
    push_close(b);
    wait_idle();
    expect_stream("reuse", b, 'h120 + 100, 1);
    expect_count("timeouts", LREG_TIMEOUTS, 1);
    check("timeout_reuse", start_errors);
  endtask

  // ClientHello of three 536-byte MSS segments out of order, then resent whole
  task automatic case_three_segments();
    int f;
    int g;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    model_below = 0;
    model_beyond = 0;
    f = new_flow(32'h1234_5678);
    push_open(f);
    send_segment(f, 0, 536);
    send_segment(f, 1072, 300);
    send_segment(f, 536, 536);
    wait_idle();
    expect_count("beyond", LREG_BYTES_BEYOND, model_beyond);
    if (model_next[f] < 1372) send_segment(f, 0, 1372);
    push_close(f);
    wait_idle();
    expect_stream("three segments 1 3 2", f, 1372, 1);
    snapshot_counters();
    model_below = 0;
    model_beyond = 0;
    g = new_flow(32'h0bad_0010);
    push_open(g);
    send_segment(g, 536, 536);
    send_segment(g, 0, 536);
    send_segment(g, 1072, 300);
    wait_idle();
    expect_count("beyond", LREG_BYTES_BEYOND, model_beyond);
    send_segment(g, 536, 536);
    send_segment(g, 1072, 300);
    wait_idle();
    if (model_next[g] < 1372) send_segment(g, 0, 1372);
    push_close(g);
    wait_idle();
    expect_stream("three segments 2 1 3", g, 1372, 1);
    check("three_segments_536", start_errors);
  endtask

  // sequence numbers across the 32-bit wrap
  task automatic case_wrap();
    int f;
    int start_errors;
    start_errors = errors;
    snapshot_counters();
    model_below = 0;
    model_beyond = 0;
    f = new_flow(32'hffff_fe40);
    push_open(f);
    send_segment(f, 500, 300);
    send_segment(f, 200, 300);
    send_segment(f, 0, 200);
    wait_idle(50);
    send_segment(f, 0, 100);
    wait_idle();
    expect_count("beyond", LREG_BYTES_BEYOND, model_beyond);
    expect_count("below", LREG_BYTES_BELOW, model_below);
    if (model_next[f] < 800) send_segment(f, 0, 800);
    push_close(f);
    wait_idle();
    expect_stream("wrap", f, 800, 1);
    check("sequence_wrap", start_errors);
  endtask

  // line-rate unaligned reordering into one lane, flow after flow
  task automatic case_line_rate();
    int flows [$];
    int start_errors;
    longint start_cycle;
    longint start_beats;
    longint start_stall;
    longint beats;
    longint cycles;
    start_errors = errors;
    snapshot_counters();
    repeat (3) @(posedge core_clk);
    start_beats = beats_sent;
    start_stall = stall_cycles;
    start_cycle = cycle;
    for (int i = 0; i < 8; i++) count_drain[i] = 0;
    count_s3_idle = 0;
    count_entries = 0;
    count_s2_stall = 0;
    count_hold = 0;
    count_refresh = 0;
    count_wait_free = 0;
    for (int n = 0; n < 24; n++) begin
      int f;
      int offsets [$];
      int lengths [$];
      int total;
      int at;
      f = new_flow(32'($urandom));
      flows.push_back(f);
      total = 600 + ($urandom % 300);
      at = 0;
      while (at < total) begin
        int l;
        l = 37 + ($urandom % 150);
        if (at + l > total) l = total - at;
        offsets.push_back(at);
        lengths.push_back(l);
        at += l;
      end
      // swap neighbours to reorder
      for (int i = 0; i + 1 < offsets.size(); i += 2) begin
        if ($urandom % 3 != 0) begin
          int t;
          t = offsets[i]; offsets[i] = offsets[i + 1]; offsets[i + 1] = t;
          t = lengths[i]; lengths[i] = lengths[i + 1]; lengths[i + 1] = t;
        end
      end
      push_open(f);
      for (int i = 0; i < offsets.size(); i++) push_segment(f, offsets[i], lengths[i]);
      push_close(f);
      flow_close_bytes[f] = total;
    end
    while (send_data.size() != 0) @(posedge core_clk);
    beats = beats_sent - start_beats;
    cycles = cycle - start_cycle;
    wait_idle();
    foreach (flows[i]) expect_stream("line rate", flows[i], flow_close_bytes[flows[i]], 1);
    $display("FIGURE lane_beats_per_kcycle %0d", (beats * 1000) / cycles);
    $display("      %0d beats in %0d cycles, %0d cycles without credit", beats, cycles, stall_cycles - start_stall);
    $display("      drain idle %0d fire %0d wait %0d run %0d blocked %0d credit %0d port %0d other %0d; entries %0d s3 idle %0d s2 stall %0d hold %0d refresh %0d wait_free %0d",
      count_drain[0], count_drain[1], count_drain[2], count_drain[3], count_drain[4], count_drain[5], count_drain[6], count_drain[7],
      count_entries, count_s3_idle, count_s2_stall, count_hold, count_refresh, count_wait_free);
    check("line_rate_reorder", start_errors);
  endtask

  // sustained in-order flows
  task automatic case_sustained();
    int flows [$];
    int start_errors;
    longint start_cycle;
    longint start_beats;
    longint beats;
    longint cycles;
    start_errors = errors;
    start_beats = beats_sent;
    start_cycle = cycle;
    count_wait_free = 0;
    count_bypass_lost = 0;
    count_open_wait = 0;
    count_hold = 0;
    for (int n = 0; n < 40; n++) begin
      int f;
      f = new_flow(32'($urandom));
      flows.push_back(f);
      push_open(f);
      push_segment(f, 0, 500);
      push_close(f);
    end
    while (send_data.size() != 0) @(posedge core_clk);
    beats = beats_sent - start_beats;
    cycles = cycle - start_cycle;
    wait_idle();
    foreach (flows[i]) expect_stream("sustained", flows[i], 500, 1);
    $display("FIGURE lane_in_order_beats_per_kcycle %0d", (beats * 1000) / cycles);
    $display("      wait_free %0d bypass_lost %0d open_wait %0d hold %0d", count_wait_free, count_bypass_lost, count_open_wait, count_hold);
    check("sustained_in_order", start_errors);
  endtask

  // a window flow that finishes behind a back-to-back stream of in-order flows: the drain gets the
  // queue port at each open, the in-order closes go straight to the queue, and the input never waits
  task automatic case_drain_under_stream();
    int held;
    int flows [$];
    int lengths [$];
    int start_errors;
    longint start_stall;
    start_errors = errors;
    held = new_flow(32'h0009_0000);
    push_open(held);
    push_segment(held, 64, 320);
    wait_idle(50);
    repeat (3) @(posedge core_clk);
    start_stall = stall_cycles;
    push_segment(held, 0, 64);
    push_close(held);
    for (int n = 0; n < 40; n++) begin
      int f;
      f = new_flow(32'($urandom));
      flows.push_back(f);
      lengths.push_back(400 + int'($urandom % 100));
      push_open(f);
      push_segment(f, 0, lengths[n]);
      push_close(f);
    end
    while (send_data.size() != 0) @(posedge core_clk);
    if (got_count[held] != 384 || !flow_closed[held]) begin
      $display("ERROR drain under stream: held flow has %0d of 384 bytes and closed %0b when the stream ends",
        got_count[held], flow_closed[held]);
      errors++;
    end
    if (stall_cycles != start_stall) begin
      $display("ERROR drain under stream: the input waited %0d cycles for credit", stall_cycles - start_stall);
      errors++;
    end
    wait_idle();
    expect_stream("drain under stream", held, 384, 1);
    foreach (flows[i]) expect_stream("drain under stream", flows[i], lengths[i], 1);
    check("drain_under_stream", start_errors);
  endtask

  initial begin
    string which;
    for (int c = 0; c < 16; c++) ctx_flow[c] = 0;
    if (!$value$plusargs("case=%s", which)) which = "all";
    repeat (80) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    $display("start credits %0d", credits);
    case_in_order();
    if (which == "all" || which == "latency") case_latency();
    if (which == "all" || which == "row_state_race") case_row_state_race();
    if (which == "all" || which == "close_behind_data") case_close_behind_data();
    if (which == "all" || which == "retransmission") case_retransmission();
    if (which == "all" || which == "gap_conflict") case_gap_conflict();
    if (which == "all" || which == "three_segments") case_three_segments();
    if (which == "all" || which == "wrap") case_wrap();
    if (which == "all" || which == "bypass_onto_held") case_bypass_onto_held();
    if (which == "all" || which == "drain_behind") case_drain_behind();
    if (which == "all" || which == "timeout_reuse") case_timeout_reuse();
    if (which == "all" || which == "context_exhaustion") case_context_exhaustion();
    if (which == "all" || which == "held_open") case_held_open();
    if (which == "all" || which == "line_rate") case_line_rate();
    if (which == "all" || which == "sustained") case_sustained();
    if (which == "all" || which == "drain_under_stream") case_drain_under_stream();
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
