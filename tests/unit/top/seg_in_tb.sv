module seg_in_tb;

  import sni_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_hold = 1'b0;
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [255:0] seg_data = '0;
  logic [63:0]  seg_side = '0;
  logic         beat_valid;
  logic [1:0]   beat_lane;
  logic [255:0] beat_data;
  logic [63:0]  beat_side;
  logic         beat_stall = 1'b0;
  logic         ev_seg_beat;
  logic         ev_rule_drop;

  sni_seg_in dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .bist_hold(bist_hold),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_side(seg_side),
    .beat_valid(beat_valid),
    .beat_lane(beat_lane),
    .beat_data(beat_data),
    .beat_side(beat_side),
    .beat_stall(beat_stall),
    .ev_seg_beat(ev_seg_beat),
    .ev_rule_drop(ev_rule_drop)
  );

  always #500 clk = ~clk;

  // reference rule checker
  bit          ref_open;
  logic [15:0] ref_handle;
  logic [31:0] ref_next;
  logic [319:0] expected [$];
  int          accepted;
  int          dropped;
  int          passed;
  int          seen_beats;
  int          seen_drops;
  int          errors;
  int          stall_percent;
  int          hold_percent;
  int          valid_percent;
  bit          took;

  function automatic bit judge(input logic [63:0] side);
    logic [15:0] h;
    logic [31:0] sq;
    logic [5:0]  len;
    bit          first;
    bit          last;
    bit          op;
    bit          cl;
    bit          ok;
    h = side[15:0];
    sq = side[47:16];
    len = side[53:48];
    first = side[54];
    last = side[55];
    op = side[56];
    cl = side[57];
    ok = side[63:58] == 0 && len <= 32;
    if (op || cl) begin
      if (!(first && last && len == 0 && !(op && cl))) ok = 0;
    end else begin
      if (len == 0) ok = 0;
      if (!last && len != 32) ok = 0;
    end
    if (!first) begin
      if (!ref_open || h != ref_handle || sq != ref_next) ok = 0;
    end
    if (ok) begin
      ref_open = !last;
      ref_handle = h;
      ref_next = sq + 32;
    end else begin
      ref_open = 0;
    end
    return ok;
  endfunction

  // stimulus: segments with occasional faults
  logic [63:0]  side_queue [$];
  logic [255:0] data_queue [$];

  task automatic make_segment();
    logic [15:0] h;
    logic [31:0] sq;
    int          beats;
    int          fault_beat;
    int          kind;
    logic [63:0] side;
    h = 16'($urandom_range(0, 15)) * 16'h1111 ^ 16'($urandom_range(0, 3));
    sq = $urandom;
    kind = $urandom_range(0, 9);
    if (kind == 0 || kind == 1) begin
      side = '0;
      side[15:0] = h;
      side[47:16] = sq;
      side[54] = 1;
      side[55] = 1;
      side[56] = kind == 0;
      side[57] = kind == 1;
      if ($urandom_range(0, 9) == 0) side[53:48] = 6'($urandom_range(1, 40));
      if ($urandom_range(0, 19) == 0) side[57:56] = 2'b11;
      if ($urandom_range(0, 19) == 0) side[55] = 0;
      side_queue.push_back(side);
      data_queue.push_back({8{$urandom}});
      return;
    end
    beats = $urandom_range(1, 6);
    fault_beat = ($urandom_range(0, 3) == 0) ? $urandom_range(0, beats - 1) : -1;
    for (int b = 0; b < beats; b++) begin
      side = '0;
      side[15:0] = h;
      side[47:16] = sq + 32 * b;
      side[53:48] = (b == beats - 1) ? 6'($urandom_range(1, 32)) : 6'd32;
      side[54] = b == 0;
      side[55] = b == beats - 1;
      if (b == fault_beat) begin
        case ($urandom_range(0, 7))
          0: side[63:58] = 6'($urandom_range(1, 63));
          1: side[53:48] = 6'($urandom_range(33, 63));
          2: side[47:16] = side[47:16] + 1;
          3: side[15:0] = side[15:0] ^ 16'h0100;
          4: side[54] = 0;
          5: side[53:48] = 0;
          6: side[53:48] = 6'($urandom_range(1, 31));
          default: side[55] = 0;
        endcase
      end
      side_queue.push_back(side);
      data_queue.push_back({8{$urandom}});
    end
    // an unfinished segment now and then, broken by the next first beat
    if ($urandom_range(0, 15) == 0 && beats > 1) begin
      void'(side_queue.pop_back());
      void'(data_queue.pop_back());
    end
  endtask

  // drive
  initial begin
    int seed;
    int beats_to_send;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 5;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 90;
    beats_to_send = 4000;
    while (side_queue.size() < beats_to_send) make_segment();
    repeat (5) @(posedge clk);
    // seg_ready follows the reset combinationally
    #1;
    if (seg_ready !== 1'b0) begin
      $display("ERROR seg_ready high in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    while (side_queue.size() > 0) begin
      @(negedge clk);
      if (!seg_valid || took) begin
        seg_valid = 1'b0;
        if ($urandom_range(0, 99) < valid_percent) begin
          seg_valid = 1'b1;
          seg_side = side_queue[0];
          seg_data = data_queue[0];
        end
      end
      bist_hold = $urandom_range(0, 99) < hold_percent;
      beat_stall = $urandom_range(0, 99) < stall_percent;
      @(posedge clk);
      took = seg_valid && seg_ready;
      if (took) begin
        accepted++;
        if (judge(seg_side)) begin
          expected.push_back({seg_side, seg_data});
        end else begin
          dropped++;
        end
        void'(side_queue.pop_front());
        void'(data_queue.pop_front());
      end
    end
    @(negedge clk);
    seg_valid = 1'b0;
    bist_hold = 1'b0;
    beat_stall = 1'b0;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d expected beats never left", expected.size());
      errors++;
    end
    if (seen_beats != accepted) begin
      $display("ERROR seg beat events %0d, accepted %0d", seen_beats, accepted);
      errors++;
    end
    if (seen_drops != dropped) begin
      $display("ERROR drop events %0d, dropped %0d", seen_drops, dropped);
      errors++;
    end
    $display("accepted %0d passed %0d dropped %0d", accepted, passed, dropped);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  // check
  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_seg_beat) seen_beats++;
      if (ev_rule_drop) seen_drops++;
      if (bist_hold && seg_ready) begin
        $display("ERROR seg_ready high during bist_hold");
        errors++;
      end
      if (beat_valid && !beat_stall) begin
        logic [319:0] want;
        logic [15:0]  h;
        if (expected.size() == 0) begin
          $display("ERROR unexpected beat %h", beat_side);
          errors++;
        end else begin
          want = expected.pop_front();
          h = want[271:256];
          if (want != {beat_side, beat_data}) begin
            $display("ERROR beat %0d: got %h want %h", passed, beat_side, want[319:256]);
            errors++;
          end
          if (beat_lane != (h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6] ^ h[9:8] ^ h[11:10] ^ h[13:12] ^ h[15:14])) begin
            $display("ERROR lane %0d for handle %h", beat_lane, h);
            errors++;
          end
          passed++;
        end
      end
    end
  end

  initial begin
    #100ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
