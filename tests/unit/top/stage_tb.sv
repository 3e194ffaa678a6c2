module stage_tb;

  import sni_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [255:0] seg_data = '0;
  logic [63:0]  seg_side = '0;

  logic         beat_valid;
  logic [1:0]   beat_lane;
  logic [255:0] beat_data;
  logic [63:0]  beat_side;
  logic         beat_stall;
  logic         ev_seg_beat;
  logic         ev_rule_drop;
  logic [3:0]   disp_credit = '0;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [15:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [511:0] bank_rdata;
  logic [1:0]   read_valid;
  logic [3:0]   read_lane;
  logic [511:0] read_data;
  logic [127:0] read_side;
  logic [3:0]   bypass;
  logic [3:0]   disp_valid;
  logic [1023:0] disp_data;
  logic [255:0] disp_side;

  sni_seg_in u_seg_in (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .bist_hold(1'b0),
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

  sni_stage u_stage (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_lane(beat_lane),
    .beat_data(beat_data),
    .beat_side(beat_side),
    .beat_stall(beat_stall),
    .disp_credit(disp_credit),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .read_valid(read_valid),
    .read_lane(read_lane),
    .read_data(read_data),
    .read_side(read_side),
    .bypass(bypass)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sni_sram_256x256 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[8*b +: 8]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[256*b +: 256]),
      .bist_mode(1'b0),
      .bist_ce(1'b0),
      .bist_we(1'b0),
      .bist_addr('0),
      .bist_wdata('0)
    );
  end

  sni_dispatch u_dispatch (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .read_valid(read_valid),
    .read_lane(read_lane),
    .read_data(read_data),
    .read_side(read_side),
    .bypass(bypass),
    .beat_data(beat_data),
    .beat_side(beat_side),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_side(disp_side)
  );

  always #500 clk = ~clk;

  int errors;
  int cycle;
  int lane_mask;
  int pop_percent;
  int valid_percent;
  int max_beats;
  int stall_from;
  int stall_to;
  int single_lane;
  int accepted;
  int blocked;
  int window_start;
  int window_beats;
  int latency_min = 1000;
  int latency_max;
  int delivered [4];
  logic [319:0] expected [4][$];
  int           sent_cycle [4][$];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [1:0] lane_of(input logic [15:0] h);
    return h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6] ^ h[9:8] ^ h[11:10] ^ h[13:12] ^ h[15:14];
  endfunction

  // legal traffic: segments of 1 to 6 beats and control beats on handles of the chosen lanes
  logic [63:0]  side_queue [$];
  logic [255:0] data_queue [$];

  task automatic make_segment();
    logic [15:0] h;
    logic [31:0] sq;
    int          beats;
    logic [63:0] side;
    do begin
      h = 16'($urandom);
    end while (((lane_mask >> lane_of(h)) & 1) == 0);
    sq = $urandom;
    if ($urandom_range(0, 4) == 0) begin
      side = '0;
      side[15:0] = h;
      side[47:16] = sq;
      side[54] = 1;
      side[55] = 1;
      side[56] = $urandom_range(0, 1);
      side[57] = !side[56];
      side_queue.push_back(side);
      data_queue.push_back({8{$urandom}});
      return;
    end
    beats = $urandom_range(1, max_beats);
    for (int b = 0; b < beats; b++) begin
      side = '0;
      side[15:0] = h;
      side[47:16] = sq + 32 * b;
      side[53:48] = (b == beats - 1) ? 6'($urandom_range(1, 32)) : 6'd32;
      side[54] = b == 0;
      side[55] = b == beats - 1;
      side_queue.push_back(side);
      data_queue.push_back({8{$urandom}});
    end
  endtask

  // lane models: an input buffer of LANE_CREDITS beats, drained at a random rate
  int lane_fill [4];
  bit lane_stalled;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      bit pop;
      pop = lane_fill[l] > 0 && !lane_stalled && $urandom_range(0, 99) < pop_percent;
      disp_credit[l] <= pop;
      lane_fill[l] = lane_fill[l] - int'(pop);
      if (rst_n && disp_valid[l]) begin
        logic [319:0] want;
        if (lane_fill[l] >= LANE_CREDITS) begin
          $display("ERROR lane %0d got a beat without a credit", l);
          errors++;
        end
        lane_fill[l]++;
        if (expected[l].size() == 0) begin
          $display("ERROR lane %0d unexpected beat %h", l, disp_side[64*l +: 64]);
          errors++;
        end else begin
          int latency;
          want = expected[l].pop_front();
          latency = cycle - sent_cycle[l].pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (want != {disp_side[64*l +: 64], disp_data[256*l +: 256]}) begin
            $display("ERROR lane %0d beat %0d: got %h want %h", l, delivered[l], disp_side[64*l +: 64], want[319:256]);
            errors++;
          end
          delivered[l]++;
        end
      end
    end
  end

  // the two banks are never read and written by one lane out of order
  always @(posedge clk) begin
    if (rst_n) begin
      if (bank_ce[0] && bank_ce[1] && bank_we[0] && bank_we[1]) begin
        $display("ERROR two writes in one cycle");
        errors++;
      end
    end
  end

  initial begin
    int seed;
    int beats_to_send;
    bit took;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("lanes=%d", lane_mask)) lane_mask = 15;
    if (!$value$plusargs("pop=%d", pop_percent)) pop_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("max_beats=%d", max_beats)) max_beats = 6;
    if (!$value$plusargs("stall_from=%d", stall_from)) stall_from = -1;
    if (!$value$plusargs("stall_to=%d", stall_to)) stall_to = -1;
    if (!$value$plusargs("beats=%d", beats_to_send)) beats_to_send = 3000;
    while (side_queue.size() < beats_to_send) make_segment();
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    window_start = cycle;
    while (side_queue.size() > 0) begin
      @(negedge clk);
      lane_stalled = cycle >= stall_from && cycle < stall_to;
      if (!seg_valid || took) begin
        seg_valid = $urandom_range(0, 99) < valid_percent;
        seg_side = side_queue[0];
        seg_data = data_queue[0];
      end
      @(posedge clk);
      took = seg_valid && seg_ready;
      if (!seg_ready && seg_valid) blocked++;
      if (took) begin
        logic [1:0] l;
        accepted++;
        l = lane_of(seg_side[15:0]);
        expected[l].push_back({seg_side, seg_data});
        sent_cycle[l].push_back(cycle);
        void'(side_queue.pop_front());
        void'(data_queue.pop_front());
      end
    end
    window_beats = accepted;
    @(negedge clk);
    seg_valid = 1'b0;
    lane_stalled = 1'b0;
    repeat (300) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      if (expected[l].size() != 0) begin
        $display("ERROR lane %0d: %0d beats never delivered", l, expected[l].size());
        errors++;
      end
    end
    $display("accepted %0d in %0d cycles, %0d cycles not ready, latency %0d to %0d cycles",
             accepted, cycle - window_start - 300, blocked, latency_min, latency_max);
    if ($test$plusargs("expect_full_rate") && blocked != 0) begin
      $display("ERROR input was not ready on %0d cycles", blocked);
      errors++;
    end
    if ($test$plusargs("expect_blocked") && blocked == 0) begin
      $display("ERROR input never stopped");
      errors++;
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
