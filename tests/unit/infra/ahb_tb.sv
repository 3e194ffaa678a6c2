`timescale 1ps/1ps

module ahb_tb;

  import sni_pkg::*;

  localparam int CORE_PERIOD = 889;
  localparam int FABRIC_PERIOD = 2000;
  int core_reset_cycles = 64;
  int fabric_reset_cycles = 16;
  int fabric_step = 311;
  bit lane_reads_only = 1'b0;

  logic core_clk_pin = 1'b0;
  logic hclk_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic hresetn_pin = 1'b0;

  always #(CORE_PERIOD / 2) core_clk_pin = !core_clk_pin;
  always #(FABRIC_PERIOD / 2) hclk_pin = !hclk_pin;
  always #5000 scan_clk = !scan_clk;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  sni_clk_rst u_clk_rst (
    .core_clk(core_clk_pin),
    .hclk(hclk_pin),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .core_rst_n(core_rst_pin),
    .hresetn(hresetn_pin),
    .core_clk_out(core_clk),
    .hclk_out(hclk),
    .core_rst_n_sync(core_rst_n),
    .hresetn_sync(hresetn)
  );

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        xfer_req;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  sni_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .core_rst_n(core_rst_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  // A fabric reset that falls inside the setup and hold window of an hclk edge reaches each flop of the
  // fabric side on its own, before or after that edge. This second fabric side runs in step with u_ahb
  // but sees the reset before the race edge, while u_ahb sees it after, so every flop whose D input
  // depends on the reset holds a different value in the two after the edge. Each such bit of u_ahb is
  // then set at random to one of the two values. This models flops that resolve to either value within
  // the cycle. It does not model a flop that stays metastable past the next edge, nor the reset
  // synchronizer's own timing.
  logic race_early = 1'b0;
  logic race_hreadyout;
  logic race_hresp;
  logic [31:0] race_hrdata;
  logic race_xfer_req;
  logic race_xfer_write;
  logic [11:0] race_xfer_addr;
  logic [31:0] race_xfer_wdata;

  sni_ahb u_race_ahb (
    .hclk(hclk),
    .hresetn(hresetn && !race_early),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(race_hreadyout),
    .hresp(race_hresp),
    .hrdata(race_hrdata),
    .core_rst_n(core_rst_n),
    .xfer_req(race_xfer_req),
    .xfer_write(race_xfer_write),
    .xfer_addr(race_xfer_addr),
    .xfer_wdata(race_xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  logic         ev_seg_beat = 1'b0;
  logic         ev_rule_drop = 1'b0;
  logic [3:0]   lreg_valid;
  logic         lreg_write;
  logic [5:0]   lreg_addr;
  logic [31:0]  lreg_wdata;
  logic [127:0] lreg_rdata;
  logic [15:0]  timeout_cfg [4];
  logic [3:0]   lane_beat = '0;
  logic [5:0]   lane_below = '0;
  logic [5:0]   lane_beyond = '0;
  logic         bist_hold;
  logic         bist_mode;
  logic         bist_start;

  sni_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .ev_seg_beat(ev_seg_beat),
    .ev_rule_drop(ev_rule_drop),
    .ev_record_out(1'b0),
    .ev_name_trunc(1'b0),
    .bist_hold(bist_hold),
    .out_idle(1'b1),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(5'd0),
    .bist_fail(43'd0),
    .lreg_valid(lreg_valid),
    .lreg_write(lreg_write),
    .lreg_addr(lreg_addr),
    .lreg_wdata(lreg_wdata),
    .lreg_rdata(lreg_rdata)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    lane_regs_stage u_lane (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .lreg_valid(lreg_valid[l]),
      .lreg_write(lreg_write),
      .lreg_addr(lreg_addr),
      .lreg_wdata(lreg_wdata),
      .lreg_rdata(lreg_rdata[32*l +: 32]),
      .timeout_cfg(timeout_cfg[l]),
      .ev_beat(lane_beat[l]),
      .ev_bytes_below(l == 2 ? lane_below : 6'd0),
      .ev_bytes_beyond(l == 2 ? lane_beyond : 6'd0)
    );
  end

  // bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISMATCH at %0t ps: %s", $time, what);
    end
  endtask

  // master: one transfer list, pipelined, driven and sampled on the falling edge
  localparam int MAX_SEQ = 16;
  bit          seq_write [MAX_SEQ];
  logic [11:0] seq_addr [MAX_SEQ];
  logic [31:0] seq_wdata [MAX_SEQ];
  logic [2:0]  seq_size [MAX_SEQ];
  logic [31:0] seq_rdata [MAX_SEQ];
  bit          seq_error [MAX_SEQ];
  bit          seq_error_first [MAX_SEQ];
  int          seq_waits [MAX_SEQ];
  bit          seq_done [MAX_SEQ];
  bit          abort_master = 1'b0;
  bit          start_now = 1'b0;
  bit          master_hung = 1'b0;

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
  endtask

  task automatic set_transfer(input int index, input bit write, input logic [11:0] addr,
                              input logic [31:0] wdata, input logic [2:0] size);
    seq_write[index] = write;
    seq_addr[index] = addr;
    seq_wdata[index] = wdata;
    seq_size[index] = size;
  endtask

  task automatic run_sequence(input int count);
    int current;
    int next;
    int waits;
    bit saw_error;
    current = -1;
    next = 0;
    waits = 0;
    saw_error = 1'b0;
    master_hung = 1'b0;
    for (int i = 0; i < count; i++) begin
      seq_done[i] = 1'b0;
    end
    if (start_now) begin
      start_now = 1'b0;
    end else begin
      @(negedge hclk);
    end
    forever begin
      if (abort_master) begin
        bus_idle();
        break;
      end
      if (current >= 0) begin
        hwdata = seq_wdata[current];
      end
      if (hreadyout) begin
        if (current >= 0) begin
          seq_rdata[current] = hrdata;
          seq_error[current] = hresp;
          seq_error_first[current] = saw_error;
          seq_waits[current] = waits;
          seq_done[current] = 1'b1;
        end
        if (next < count) begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = seq_addr[next];
          hwrite = seq_write[next];
          hsize = seq_size[next];
          current = next;
          next++;
        end else begin
          bus_idle();
          current = -1;
        end
        waits = 0;
        saw_error = 1'b0;
      end else begin
        waits++;
        saw_error = hresp;
        if (waits > 4000) begin
          master_hung = 1'b1;
          bus_idle();
          break;
        end
      end
      if (current < 0 && next >= count) begin
        break;
      end
      @(negedge hclk);
    end
  endtask

  task automatic single(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int waits);
    set_transfer(0, write, addr, wdata, 3'b010);
    run_sequence(1);
    rdata = seq_rdata[0];
    error = seq_error[0];
    waits = seq_waits[0];
    check(!master_hung, $sformatf("transfer to %h hung", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    single(1'b0, addr, '0, rdata, error, waits);
    check(!error && rdata == expected, $sformatf("%s: read %h error %0d, expected %h", what, rdata, error, expected));
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    single(1'b1, addr, wdata, rdata, error, waits);
    check(!error, $sformatf("%s: write error", what));
  endtask

  task automatic wait_core_up();
    logic [31:0] rdata;
    bit error;
    int waits;
    for (int i = 0; i < 100; i++) begin
      single(1'b0, REG_CORE_STATE, '0, rdata, error, waits);
      if (rdata[0]) begin
        return;
      end
    end
    check(1'b0, "core never shown out of reset");
  endtask

  task automatic pulse_core(ref logic signal_ref, input int times);
    for (int i = 0; i < times; i++) begin
      @(negedge core_clk);
      signal_ref = 1'b1;
      @(negedge core_clk);
      signal_ref = 1'b0;
    end
  endtask

  task automatic core_reset(input int cycles);
    core_rst_pin = 1'b0;
    repeat (cycles) @(posedge core_clk_pin);
    #1;
    core_rst_pin = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    hresetn_pin = 1'b0;
    repeat (cycles) @(posedge hclk_pin);
    #1;
    hresetn_pin = 1'b1;
  endtask

  // returns on the falling edge before the first rising edge out of reset
  task automatic wait_fabric_released();
    @(negedge hclk);
    while (!hresetn) @(negedge hclk);
    start_now = 1'b1;
  endtask

  // handshake idle on both sides
  task automatic check_crossing_idle(input string what);
    int settle;
    settle = 0;
    while ((xfer_req || xfer_ack || u_regs.state != u_regs.IDLE) && settle < 200) begin
      @(posedge core_clk);
      settle++;
    end
    check(settle < 200, $sformatf("%s: crossing not idle", what));
  endtask

  // crossing trace for debugging
  bit trace_crossing = 1'b0;

  always @(xfer_req, xfer_ack, u_ahb.ack_seen, u_regs.req_seen, u_regs.state, u_ahb.state, hresetn, hresetn_pin) begin
    if (trace_crossing) begin
      $display("%0t req %b ack %b ack_seen %b req_seen %b core %0d fabric %0d hresetn %b/%b", $time, xfer_req, xfer_ack,
               u_ahb.ack_seen, u_regs.req_seen, u_regs.state, u_ahb.state, hresetn_pin, hresetn);
    end
  end

  // tests
  task automatic test_basic();
    logic [31:0] rdata;
    bit error;
    int waits;

    read_expect(REG_ID, ID_VALUE, "id");
    read_expect(REG_CORE_STATE, 32'd1, "core state");
    single(1'b0, REG_ID, '0, rdata, error, waits);
    check(waits == 0, $sformatf("hclk register took %0d wait states", waits));

    // scratch, back to back with forwarding
    set_transfer(0, 1'b1, REG_SCRATCH, 32'hdead_beef, 3'b010);
    set_transfer(1, 1'b0, REG_SCRATCH, '0, 3'b010);
    set_transfer(2, 1'b1, REG_SCRATCH, 32'h0123_4567, 3'b000);
    set_transfer(3, 1'b0, REG_SCRATCH, '0, 3'b010);
    run_sequence(4);
    check(!seq_error[0] && seq_waits[0] == 0, "scratch write");
    check(!seq_error[1] && seq_rdata[1] == 32'hdead_beef, $sformatf("scratch read back %h", seq_rdata[1]));
    check(seq_error[2] && seq_error_first[2] && seq_waits[2] == 1, "byte write gives a two-cycle error");
    check(!seq_error[3] && seq_rdata[3] == 32'hdead_beef, "byte write ignored");

    // every other size is refused
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      set_transfer(0, 1'b0, REG_IDLE_TIMEOUT, '0, 3'(size));
      run_sequence(1);
      check(seq_error[0] && seq_error_first[0] && seq_waits[0] == 1, $sformatf("hsize %0d not refused", size));
    end

    // core registers and their wait states
    read_expect(REG_IDLE_TIMEOUT, {16'd0, IDLE_TIMEOUT_RESET}, "idle timeout reset value");
    single(1'b1, REG_IDLE_TIMEOUT, 32'h0000_1234, rdata, error, waits);
    check(!error, "idle timeout write");
    $display("core write: %0d wait states", waits);
    single(1'b0, REG_IDLE_TIMEOUT, '0, rdata, error, waits);
    check(!error && rdata == 32'h1234, $sformatf("idle timeout read %h", rdata));
    $display("core read: %0d wait states", waits);
    for (int l = 0; l < 4; l++) begin
      single(1'b0, 12'(REG_LANE_BASE + l * REG_LANE_STRIDE), '0, rdata, error, waits);
      check(!error && rdata == 32'h1234, $sformatf("lane %0d timeout %h", l, rdata));
      check(timeout_cfg[l] == 16'h1234, "lane timeout output");
    end
    $display("lane read: %0d wait states", waits);

    // unmapped and read-only
    read_expect(12'h010, '0, "unmapped fabric address");
    read_expect(12'h0c0, '0, "unmapped core address");
    read_expect(12'h13c, '0, "unmapped lane word");
    write_ok(REG_BIST_FAIL0, 32'hffff_ffff, "read-only write");
    read_expect(REG_BIST_FAIL0, '0, "read-only register");
    write_ok(REG_SEG_BEATS, 32'h55, "counter write");
    read_expect(REG_SEG_BEATS, '0, "counter not written");

    // counters
    pulse_core(ev_seg_beat, 5);
    pulse_core(ev_rule_drop, 3);
    for (int i = 0; i < 7; i++) begin
      @(negedge core_clk);
      lane_beat = 4'b0100;
      lane_below = (i < 2) ? 6'(10 * (i + 1)) : 6'd0;
      @(negedge core_clk);
      lane_beat = '0;
      lane_below = '0;
    end
    read_expect(REG_SEG_BEATS, 32'd5, "segment beats");
    read_expect(REG_RULE_DROPS, 32'd3, "rule drops");
    read_expect(REG_RECORDS_OUT, 32'd0, "records");
    read_expect(12'(REG_LANE_BASE + 2 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BEATS), 32'd7, "lane beats");
    read_expect(12'(REG_LANE_BASE + 2 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BYTES_BELOW), 32'd30, "lane bytes below");
    read_expect(12'(REG_LANE_BASE + 1 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BEATS), 32'd0, "other lane beats");

    // mixed pipeline
    set_transfer(0, 1'b0, REG_ID, '0, 3'b010);
    set_transfer(1, 1'b1, REG_IDLE_TIMEOUT, 32'h0000_0077, 3'b010);
    set_transfer(2, 1'b0, REG_IDLE_TIMEOUT, '0, 3'b010);
    set_transfer(3, 1'b0, REG_IDLE_TIMEOUT, '0, 3'b001);
    set_transfer(4, 1'b0, REG_SCRATCH, '0, 3'b010);
    set_transfer(5, 1'b0, 12'(REG_LANE_BASE + 3 * REG_LANE_STRIDE), '0, 3'b010);
    set_transfer(6, 1'b0, REG_CORE_STATE, '0, 3'b010);
    run_sequence(7);
    check(!seq_error[0] && seq_rdata[0] == ID_VALUE, "pipelined id");
    check(!seq_error[1], "pipelined write");
    check(!seq_error[2] && seq_rdata[2] == 32'h77, "pipelined core read");
    check(seq_error[3], "pipelined error");
    check(!seq_error[4] && seq_rdata[4] == 32'hdead_beef, "pipelined scratch");
    check(!seq_error[5] && seq_rdata[5] == 32'h77, "pipelined lane read");
    check(!seq_error[6] && seq_rdata[6] == 32'd1, "pipelined core state");
  endtask

  // core reset at every phase of a transfer
  task automatic test_core_reset();
    logic [31:0] rdata;
    bit error;
    int waits;
    int errors_seen;
    int okays_seen;
    logic [31:0] last_scratch;
    errors_seen = 0;
    okays_seen = 0;
    for (int offset = 0; offset < 40000; offset += 347) begin
      bit write;
      logic [31:0] value;
      write = (offset / 347) % 2 == 1;
      value = 32'(offset);
      write_ok(REG_IDLE_TIMEOUT, 32'h0000_0055, "setup");
      write_ok(REG_SCRATCH, value, "scratch setup");
      last_scratch = value;
      fork
        begin
          set_transfer(0, write, write ? REG_IDLE_TIMEOUT : 12'(REG_LANE_BASE + 4 * sni_lane_pkg::LREG_TIMEOUT),
                       32'h0000_0abc, 3'b010);
          run_sequence(1);
        end
        begin
          #(offset);
          core_reset(core_reset_cycles);
        end
      join
      check(!master_hung, $sformatf("offset %0d: transfer hung", offset));
      if (seq_error[0]) begin
        errors_seen++;
        check(seq_error_first[0], "core reset error is two cycles");
      end else begin
        okays_seen++;
        check(write || seq_rdata[0] == 32'h55, $sformatf("offset %0d: read %h", offset, seq_rdata[0]));
      end

      // a write answered with error must not land after the reset
      wait_core_up();
      single(1'b0, REG_IDLE_TIMEOUT, '0, rdata, error, waits);
      check(!error && (rdata == {16'd0, IDLE_TIMEOUT_RESET} || (write && !seq_error[0] && rdata == 32'habc)),
            $sformatf("offset %0d: idle timeout %h after a %s answered with %0d", offset, rdata, write ? "write" : "read", seq_error[0]));
      check_crossing_idle("core reset");
    end
    $display("core reset sweep: %0d errors, %0d completed", errors_seen, okays_seen);
    check(errors_seen > 0 && okays_seen > 0, "sweep covered both outcomes");

    // fabric registers stay readable while the core is in reset
    fork
      core_reset(core_reset_cycles);
      begin
        // the fabric side sees the reset after its synchronizer
        repeat (3) @(posedge hclk);
        read_expect(REG_CORE_STATE, 32'd0, "core state in reset");
        single(1'b0, REG_IDLE_TIMEOUT, '0, rdata, error, waits);
        check(error, "core access in reset gives error");
        read_expect(REG_SCRATCH, last_scratch, "scratch in core reset");
      end
    join

    // access on the first cycle after the reset ends, at every phase of the fabric clock
    for (int offset = 0; offset < FABRIC_PERIOD; offset += 250) begin
      core_rst_pin = 1'b0;
      repeat (core_reset_cycles) @(posedge core_clk_pin);
      @(negedge hclk);
      #(offset);
      core_rst_pin = 1'b1;
      single(1'b0, REG_IDLE_TIMEOUT, '0, rdata, error, waits);
      check(error || rdata == {16'd0, IDLE_TIMEOUT_RESET}, $sformatf("first access after core reset %h", rdata));
      wait_core_up();
      single(1'b1, REG_IDLE_TIMEOUT, 32'h0000_0066, rdata, error, waits);
      check(!error, "first write after core reset");
      read_expect(REG_IDLE_TIMEOUT, 32'h66, "after core reset");
      check_crossing_idle("core reset");
    end
  endtask

  // fabric reset at every phase of a transfer
  task automatic test_fabric_reset();
    logic [31:0] previous;
    int completed;
    int dropped;
    completed = 0;
    dropped = 0;
    previous = 32'h0000_0055;
    write_ok(REG_IDLE_TIMEOUT, previous, "setup");
    for (int offset = 0; offset < 30000; offset += fabric_step) begin
      logic [31:0] value;
      bit requested;
      bit lane_read;
      lane_read = lane_reads_only || (offset / fabric_step) % 3 == 2;
      value = 32'(16'h1000 + offset / fabric_step);
      requested = 1'b0;
      abort_master = 1'b0;
      fork
        begin
          if (lane_read) begin
            set_transfer(0, 1'b0, 12'(REG_LANE_BASE + REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BEATS), value, 3'b010);
          end else begin
            set_transfer(0, 1'b1, REG_IDLE_TIMEOUT, value, 3'b010);
          end
          run_sequence(1);
        end
        begin
          #(offset);
          abort_master = 1'b1;
          fabric_reset(fabric_reset_cycles);
        end
        begin
          // the request has left the fabric side once it is raised with this data
          for (int i = 0; i < 200 && !abort_master; i++) begin
            @(posedge hclk);
            if (xfer_req && xfer_wdata == value) requested = 1'b1;
          end
        end
      join
      abort_master = 1'b0;
      wait_fabric_released();

      // access on the first cycle after the reset ends
      if (lane_read) begin
        read_expect(REG_IDLE_TIMEOUT, previous, $sformatf("offset %0d: read after an interrupted lane read", offset));
      end else if (requested) begin
        completed++;
        read_expect(REG_IDLE_TIMEOUT, value, $sformatf("offset %0d: requested write lost", offset));
        previous = value;
      end else begin
        logic [31:0] rdata;
        bit error;
        int waits;
        single(1'b0, REG_IDLE_TIMEOUT, '0, rdata, error, waits);
        check(!error && (rdata == previous || rdata == value), $sformatf("offset %0d: read %h", offset, rdata));
        if (rdata == value) begin
          completed++;
          previous = value;
        end else begin
          dropped++;
        end
      end
      for (int l = 0; l < 4; l++) begin
        check(timeout_cfg[l] == previous[15:0], $sformatf("lane %0d timeout %h after fabric reset", l, timeout_cfg[l]));
      end
      check_crossing_idle("fabric reset");
    end
    $display("fabric reset sweep: %0d writes completed, %0d not requested", completed, dropped);
    check(lane_reads_only || (completed > 0 && dropped > 0), "sweep covered both outcomes");
  endtask

  // both resets together, at their minimum lengths, at every phase
  task automatic test_both_resets();
    for (int offset = 0; offset < 30000; offset += 523) begin
      abort_master = 1'b0;
      fork
        begin
          set_transfer(0, 1'b0, 12'(REG_LANE_BASE + 3 * REG_LANE_STRIDE + 4), '0, 3'b010);
          run_sequence(1);
        end
        begin
          #(offset);
          abort_master = 1'b1;
          fork
            core_reset(core_reset_cycles);
            fabric_reset(fabric_reset_cycles);
          join
        end
      join
      abort_master = 1'b0;
      wait_fabric_released();
      read_expect(REG_SCRATCH, '0, "scratch after fabric reset");
      wait_core_up();
      read_expect(REG_IDLE_TIMEOUT, {16'd0, IDLE_TIMEOUT_RESET}, "after both resets");
      check_crossing_idle("both resets");
    end
  endtask

  // fabric reset falling at the edge that raises a request
  typedef struct packed {
    logic ready;
    logic response;
    logic [31:0] rdata;
    logic scratch_pending;
    logic [31:0] scratch;
    logic request;
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [11:0] core_address;
    logic core_write;
  } fabric_flops_t;

  function automatic fabric_flops_t block_flops();
    fabric_flops_t flops;
    flops.ready = u_ahb.ready_q;
    flops.response = u_ahb.hresp;
    flops.rdata = u_ahb.hrdata;
    flops.scratch_pending = u_ahb.scratch_pending;
    flops.scratch = u_ahb.scratch;
    flops.request = u_ahb.xfer_req;
    flops.write = u_ahb.xfer_write;
    flops.address = u_ahb.xfer_addr;
    flops.wdata = u_ahb.xfer_wdata;
    flops.core_address = u_ahb.core_addr;
    flops.core_write = u_ahb.core_write;
    return flops;
  endfunction

  function automatic fabric_flops_t copy_flops();
    fabric_flops_t flops;
    flops.ready = u_race_ahb.ready_q;
    flops.response = u_race_ahb.hresp;
    flops.rdata = u_race_ahb.hrdata;
    flops.scratch_pending = u_race_ahb.scratch_pending;
    flops.scratch = u_race_ahb.scratch;
    flops.request = u_race_ahb.xfer_req;
    flops.write = u_race_ahb.xfer_write;
    flops.address = u_race_ahb.xfer_addr;
    flops.wdata = u_race_ahb.xfer_wdata;
    flops.core_address = u_race_ahb.core_addr;
    flops.core_write = u_race_ahb.core_write;
    return flops;
  endfunction

  function automatic bit copies_in_step();
    return block_flops() === copy_flops() && u_ahb.state === u_race_ahb.state && u_ahb.core_up === u_race_ahb.core_up
           && u_ahb.ack_seen === u_race_ahb.ack_seen;
  endfunction

  // each bit that differs keeps u_ahb's value (reset seen late) or takes the copy's (seen early)
  function automatic bit resolve_race(output int differing);
    fabric_flops_t late;
    fabric_flops_t early;
    fabric_flops_t pick;
    fabric_flops_t mixed;
    late = block_flops();
    early = copy_flops();
    for (int i = 0; i < $bits(pick); i++)
      pick[i] = 1'($urandom_range(0, 1));
    mixed = (late & pick) | (early & ~pick);
    differing = $countones(late ^ early) + int'(u_ahb.state !== u_race_ahb.state);
    u_ahb.ready_q = mixed.ready;
    u_ahb.hresp = mixed.response;
    u_ahb.hrdata = mixed.rdata;
    u_ahb.scratch_pending = mixed.scratch_pending;
    u_ahb.scratch = mixed.scratch;
    u_ahb.xfer_req = mixed.request;
    u_ahb.xfer_write = mixed.write;
    u_ahb.xfer_addr = mixed.address;
    u_ahb.xfer_wdata = mixed.wdata;
    u_ahb.core_addr = mixed.core_address;
    u_ahb.core_write = mixed.core_write;

    // CORE and IDLE differ in bit 0 alone
    if ($urandom_range(0, 1) == 1)
      u_ahb.state = u_race_ahb.state;
    return mixed.request;
  endfunction

  // accesses that the core side decodes after the race edge
  bit race_watch = 1'b0;
  int race_accesses = 0;
  string race_wrong = "";
  time core_edge_at = 0;

  always @(posedge core_clk) begin
    core_edge_at = $time;
    if (race_watch && u_regs.state == u_regs.DECODE) begin
      race_accesses++;
      if (!(u_regs.access_write && u_regs.access_addr == REG_IDLE_TIMEOUT && u_regs.access_wdata == 32'h0000_0401)
          && race_wrong == "")
        race_wrong = $sformatf("%s of %h with data %h", u_regs.access_write ? "write" : "read", u_regs.access_addr,
                               u_regs.access_wdata);
    end
  end

  // The fabric side is in CORE with no request and no acknowledge, the last access was a read of
  // BIST_CYCLES, and hresetn falls at the edge that raises the request for a write of 0x401 to
  // IDLE_TIMEOUT. The core side must take that write whole or nothing, and BIST must never start.
  task automatic test_fabric_race();
    int trials;
    int kept;
    int broken;
    int bist_runs;
    int differing_trials;
    int coincident;
    trials = 96;
    kept = 0;
    broken = 0;
    bist_runs = 0;
    differing_trials = 0;
    coincident = 0;
    void'($value$plusargs("race_trials=%d", trials));
    for (int trial = 0; trial < trials; trial++) begin
      logic [31:0] previous;
      logic [31:0] expected;
      logic [31:0] rdata;
      bit error;
      int waits;
      bit raised;
      bit edge_shared;
      int differing;
      string problem;
      time edge_at;
      previous = {16'd0, 16'($urandom_range(1, 16'hffff))};
      if (previous == 32'h0000_0401)
        previous = 32'h0000_0402;
      write_ok(REG_IDLE_TIMEOUT, previous, "race setup");
      single(1'b0, REG_BIST_CYCLES, '0, rdata, error, waits);
      repeat (8) @(posedge hclk);

      // address phase, then the data phase that ends at the race edge
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = REG_IDLE_TIMEOUT;
      hwrite = 1'b1;
      hsize = 3'b010;
      hwdata = $urandom;
      @(negedge hclk);
      bus_idle();
      hwdata = 32'h0000_0401;
      check(copies_in_step() && !u_ahb.xfer_req, $sformatf("race trial %0d: copy out of step before the edge", trial));
      race_early = 1'b1;
      @(posedge hclk);
      edge_at = $time;
      #1;
      check(u_ahb.xfer_req && !u_race_ahb.xfer_req, $sformatf("race trial %0d: request did not rise at the edge", trial));
      race_accesses = 0;
      race_wrong = "";
      race_watch = 1'b1;
      raised = resolve_race(differing);
      hresetn_pin = 1'b0;
      race_early = 1'b0;

      // a core edge in the step of the deposit may have sampled the request before it resolved
      #1;
      edge_shared = core_edge_at == edge_at + 1;
      repeat (fabric_reset_cycles + 1) @(posedge hclk_pin);
      #1;
      hresetn_pin = 1'b1;
      wait_fabric_released();
      repeat (2) @(posedge hclk);
      race_watch = 1'b0;

      // a request that rose is completed whole, one that did not leaves no trace
      problem = "";
      expected = race_accesses == 1 && race_wrong == "" ? 32'h0000_0401 : previous;
      start_now = 1'b0;
      single(1'b0, REG_IDLE_TIMEOUT, '0, rdata, error, waits);
      if (race_wrong != "")
        problem = {"core side decoded a ", race_wrong};
      else if (!edge_shared && race_accesses != int'(raised))
        problem = $sformatf("request %s and the core side decoded %0d accesses", raised ? "rose" : "did not rise",
                            race_accesses);
      else if (error || rdata != expected)
        problem = $sformatf("IDLE_TIMEOUT reads %h, expected %h", rdata, expected);
      single(1'b0, REG_BIST_CTRL, '0, rdata, error, waits);
      if (rdata != 0) begin
        bist_runs++;
        problem = {problem, ", and BIST started"};
        core_reset(core_reset_cycles);
        wait_core_up();
      end
      if (problem != "") begin
        broken++;
        $display("race trial %0d, request %s: %s", trial, raised ? "kept" : "lost", problem);
      end
      kept += int'(raised);
      differing_trials += int'(differing > 0);
      coincident += int'(edge_shared);
      check_crossing_idle("fabric race");
    end
    $display("fabric race: %0d trials, %0d requests kept, %0d with flops that differ, %0d broken, %0d started BIST, %0d with a core edge at the deposit",
             trials, kept, differing_trials, broken, bist_runs, coincident);
    check(broken == 0, $sformatf("%0d of %0d race trials did not give the whole write or none", broken, trials));
    check(bist_runs == 0, $sformatf("%0d of %0d race trials started BIST", bist_runs, trials));
    check(kept > 0 && kept < trials, "race trials kept and lost the request");
  endtask

  // lane counters at saturation

  // BYTES_BELOW saturates only after 2^32 / 32 beats, so lane 2's counters are preset through the
  // hierarchy, between core edges since the counters are written on every edge
  task automatic preset_lane_counter(input logic [5:0] word, input logic [31:0] value);
    @(negedge core_clk);
    g_lane[2].u_lane.u_regs.count[int'(word - sni_lane_pkg::LREG_BEATS)] = value;
  endtask

  task automatic lane_step(input logic [5:0] below, input logic [5:0] beyond, input logic beat);
    @(negedge core_clk);
    lane_below = below;
    lane_beyond = beyond;
    lane_beat = {1'b0, beat, 2'b00};
    @(negedge core_clk);
    lane_below = '0;
    lane_beyond = '0;
    lane_beat = '0;
  endtask

  task automatic test_saturation();
    logic [11:0] below;
    logic [11:0] beyond;
    logic [11:0] beats;
    below = 12'(REG_LANE_BASE + 2 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BYTES_BELOW);
    beyond = 12'(REG_LANE_BASE + 2 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BYTES_BEYOND);
    beats = 12'(REG_LANE_BASE + 2 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BEATS);

    // byte counters step onto the top, stay there, and step over it by up to a full beat
    preset_lane_counter(sni_lane_pkg::LREG_BYTES_BELOW, 32'hffff_ffff - 32'd20);
    lane_step(6'd20, 6'd0, 1'b0);
    read_expect(below, 32'hffff_ffff, "BYTES_BELOW stepped onto the top");
    lane_step(6'd7, 6'd0, 1'b0);
    read_expect(below, 32'hffff_ffff, "BYTES_BELOW held at the top");
    for (int step = 1; step <= 32; step++) begin
      preset_lane_counter(sni_lane_pkg::LREG_BYTES_BELOW, 32'hffff_ffff - 32'(step) + 32'd1);
      lane_step(6'(step), 6'd0, 1'b0);
      read_expect(below, 32'hffff_ffff, $sformatf("BYTES_BELOW stepped over the top by %0d", step));
    end
    preset_lane_counter(sni_lane_pkg::LREG_BYTES_BEYOND, 32'hffff_ffff - 32'd32);
    lane_step(6'd0, 6'd32, 1'b0);
    read_expect(beyond, 32'hffff_ffff, "BYTES_BEYOND stepped onto the top");
    lane_step(6'd0, 6'd5, 1'b0);
    read_expect(beyond, 32'hffff_ffff, "BYTES_BEYOND held at the top");
    for (int step = 1; step <= 32; step++) begin
      preset_lane_counter(sni_lane_pkg::LREG_BYTES_BEYOND, 32'hffff_ffff - 32'(step) + 32'd1);
      lane_step(6'd0, 6'(step), 1'b0);
      read_expect(beyond, 32'hffff_ffff, $sformatf("BYTES_BEYOND stepped over the top by %0d", step));
    end

    // back to back increments at the top, while below it the counters still add exactly
    preset_lane_counter(sni_lane_pkg::LREG_BYTES_BELOW, 32'hffff_ff00);
    for (int i = 0; i < 12; i++) begin
      @(negedge core_clk);
      lane_below = 6'd32;
    end
    @(negedge core_clk);
    lane_below = '0;
    read_expect(below, 32'hffff_ffff, "BYTES_BELOW after twelve full beats from ffffff00");
    preset_lane_counter(sni_lane_pkg::LREG_BYTES_BEYOND, 32'hffff_ff00);
    lane_step(6'd0, 6'd32, 1'b0);
    read_expect(beyond, 32'hffff_ff20, "BYTES_BEYOND below the top");

    // an event counter steps by one onto the top and stays there
    preset_lane_counter(sni_lane_pkg::LREG_BEATS, 32'hffff_fffe);
    lane_step(6'd0, 6'd0, 1'b1);
    read_expect(beats, 32'hffff_ffff, "BEATS stepped onto the top");
    lane_step(6'd0, 6'd0, 1'b1);
    read_expect(beats, 32'hffff_ffff, "BEATS held at the top");
    read_expect(12'(REG_LANE_BASE + 1 * REG_LANE_STRIDE + 4 * sni_lane_pkg::LREG_BYTES_BELOW), 32'd0,
                "other lane bytes below");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "all";
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("fabric_step=%d", fabric_step));
    lane_reads_only = $test$plusargs("lane_reads_only");
    trace_crossing = $test$plusargs("trace_crossing");

    // both resets at their minimum length from the power-up state
    fork
      core_reset(core_reset_cycles);
      fabric_reset(fabric_reset_cycles);
    join
    wait_fabric_released();
    check(!$isunknown({hreadyout, hresp, hrdata, xfer_req, xfer_ack, lreg_valid, lreg_write, lreg_rdata}),
          "control outputs known after reset");
    check(!$isunknown({bist_hold, bist_mode, bist_start, timeout_cfg[0], timeout_cfg[3]}), "core outputs known after reset");
    read_expect(REG_ID, ID_VALUE, "first access after power-up reset");
    wait_core_up();

    if (test == "all" || test == "basic") test_basic();
    if (test == "all" || test == "core_reset") test_core_reset();
    if (test == "all" || test == "fabric_reset") test_fabric_reset();
    if (test == "all" || test == "both_resets") test_both_resets();
    if (test == "all" || test == "fabric_race") test_fabric_race();
    if (test == "all" || test == "saturation") test_saturation();

    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
