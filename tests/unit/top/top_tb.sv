module top_tb;

  import sni_pkg::*;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [255:0] seg_data = '0;
  logic [63:0]  seg_side = '0;
  logic         name_valid;
  logic         name_ready = 1'b1;
  logic [63:0]  name_data;
  logic         name_last;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  panaro_sni dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_side(seg_side),
    .name_valid(name_valid),
    .name_ready(name_ready),
    .name_data(name_data),
    .name_last(name_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst('0),
    .hprot('0),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #444 core_clk = ~core_clk;
  always #1000 hclk = ~hclk;
  always #5000 scan_clk = ~scan_clk;

  int errors;
  int cycle;
  int flows;
  int ready_percent;
  int name_length;
  int records;
  int latency_min = 1000;
  int latency_max;
  logic [15:0] expected [4][$];
  int          open_cycle [4][$];

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic logic [1:0] lane_of(input logic [15:0] h);
    return h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6] ^ h[9:8] ^ h[11:10] ^ h[13:12] ^ h[15:14];
  endfunction

  // name checker
  logic [15:0] handle;
  int          word_index;
  int          word_total;
  bit          in_record;

  always @(posedge core_clk) begin
    if (core_rst_n && name_valid && name_ready) begin
      if (!in_record) begin
        logic [1:0] lane;
        lane = name_data[33:32];
        if (expected[lane].size() == 0) begin
          $display("ERROR unexpected record %h", name_data);
          errors++;
        end else begin
          int latency;
          handle = expected[lane].pop_front();
          latency = cycle - open_cycle[lane].pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (name_data != {30'd0, lane, 8'(name_length), 8'h01, handle}) begin
            $display("ERROR header %h for handle %h", name_data, handle);
            errors++;
          end
        end
        word_index = 0;
        word_total = (name_length + 7) / 8;
        in_record = word_total != 0;
        records++;
      end else begin
        for (int k = 0; k < 8; k++) begin
          int position;
          logic [7:0] want;
          position = 8 * word_index + k;
          want = position < name_length ? 8'(handle[7:0] + position) : 8'd0;
          if (name_data[8*k +: 8] != want) begin
            $display("ERROR handle %h byte %0d: %h want %h", handle, position, name_data[8*k +: 8], want);
            errors++;
          end
        end
        word_index++;
        if (name_last != (word_index == word_total)) begin
          $display("ERROR name_last at word %0d of %0d", word_index, word_total);
          errors++;
        end
        if (word_index == word_total) in_record = 0;
      end
    end
  end

  task automatic send(input logic [63:0] side);
    @(negedge core_clk);
    seg_valid = 1'b1;
    seg_side = side;
    seg_data = {8{$urandom}};
    do @(posedge core_clk); while (!seg_ready);
    if (side[56]) begin
      expected[lane_of(side[15:0])].push_back(side[15:0]);
      open_cycle[lane_of(side[15:0])].push_back(cycle);
    end
  endtask

  initial begin
    int seed;
    bit spaced;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("flows=%d", flows)) flows = 200;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("name_length=%d", name_length)) name_length = 40;
    spaced = $test$plusargs("spaced");
    repeat (70) @(posedge core_clk);
    #1;
    if (seg_ready !== 1'b0 || name_valid !== 1'b0) begin
      $display("ERROR ready or valid during reset");
      errors++;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (5) @(posedge core_clk);
    for (int f = 0; f < flows; f++) begin
      logic [15:0] h;
      logic [31:0] sq;
      logic [63:0] side;
      int          beats;
      h = 16'($urandom);
      sq = $urandom;
      side = '0;
      side[15:0] = h;
      side[47:16] = sq;
      side[54] = 1;
      side[55] = 1;
      side[56] = 1;
      send(side);
      if (spaced) begin
        @(negedge core_clk);
        seg_valid = 1'b0;
        repeat (40) @(posedge core_clk);
        continue;
      end
      beats = $urandom_range(1, 5);
      for (int b = 0; b < beats; b++) begin
        side = '0;
        side[15:0] = h;
        side[47:16] = sq + 32 * b;
        side[53:48] = (b == beats - 1) ? 6'd17 : 6'd32;
        side[54] = b == 0;
        side[55] = b == beats - 1;
        send(side);
      end
      side = '0;
      side[15:0] = h;
      side[47:16] = sq + 32 * beats;
      side[54] = 1;
      side[55] = 1;
      side[57] = 1;
      send(side);
    end
    @(negedge core_clk);
    seg_valid = 1'b0;
    for (int t = 0; t < 100000; t++) begin
      @(posedge core_clk);
      if (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0) break;
    end
    repeat (20) @(posedge core_clk);
    for (int l = 0; l < 4; l++) begin
      if (expected[l].size() != 0) begin
        $display("ERROR lane %0d: %0d records missing", l, expected[l].size());
        errors++;
      end
    end
    if (scan_out !== '0) begin
      $display("ERROR scan_out %h", scan_out);
      errors++;
    end
    $display("records %0d, open to header %0d to %0d cycles", records, latency_min, latency_max);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  always @(negedge core_clk) name_ready = $urandom_range(0, 99) < ready_percent;

  initial begin
    #200ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
