`timescale 1ps/1ps

module bist_tb;

  import sni_pkg::*;

  localparam int CORE_PERIOD = 889;
  localparam int FABRIC_PERIOD = 2000;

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

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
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
    .hsize(3'b010),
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

  logic        bist_hold;
  logic        out_idle = 1'b0;
  logic        bist_mode;
  logic        bist_start;
  logic [4:0]  bist_done;
  logic [42:0] bist_fail;

  sni_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .ev_seg_beat(1'b0),
    .ev_rule_drop(1'b0),
    .ev_record_out(1'b0),
    .ev_name_trunc(1'b0),
    .bist_hold(bist_hold),
    .out_idle(out_idle),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lreg_valid(),
    .lreg_write(),
    .lreg_addr(),
    .lreg_wdata(),
    .lreg_rdata('0)
  );

  bist_top_group u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[2:0])
  );

  bist_lane_group u_lane0 (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .bist_mode(bist_mode), .bist_start(bist_start),
    .bist_done(bist_done[1]), .bist_fail(bist_fail[12:3])
  );

  bist_lane_group u_lane1 (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .bist_mode(bist_mode), .bist_start(bist_start),
    .bist_done(bist_done[2]), .bist_fail(bist_fail[22:13])
  );

  bist_lane_group u_lane2 (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .bist_mode(bist_mode), .bist_start(bist_start),
    .bist_done(bist_done[3]), .bist_fail(bist_fail[32:23])
  );

  bist_lane_group u_lane3 (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .bist_mode(bist_mode), .bist_start(bist_start),
    .bist_done(bist_done[4]), .bist_fail(bist_fail[42:33])
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("MISMATCH at %0t ps: %s", $time, what);
    end
  endtask

  // single transfers, driven and sampled on the falling edge
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    while (!hreadyout && waits < 1000) begin
      @(negedge hclk);
      waits++;
    end
    rdata = hrdata;
    error = hresp;
    check(waits < 1000, "transfer hung");
  endtask

  function automatic logic [42:0] expected_fails(input int index);
    logic [42:0] result;
    result = '0;
    if (index >= 0) result[index] = 1'b1;
    return result;
  endfunction

  // controller run lengths
  longint start_time;
  longint top_cycles;
  longint lane_cycles;
  int     start_pulses = 0;

  always @(negedge core_clk) begin
    if (bist_start && core_rst_n) begin
      start_pulses++;
      start_time = $time;
    end
  end

  always @(posedge u_top.u_bist.done) top_cycles = ($time - start_time) / CORE_PERIOD;
  always @(posedge u_lane0.u_bist.done) lane_cycles = ($time - start_time) / CORE_PERIOD;

  initial begin
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] cycles;
    bit error;
    int expect_fail;
    int busy_cycles;
    longint mode_time;
    longint idle_time;

    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = -1;
    if (!$value$plusargs("busy_cycles=%d", busy_cycles)) busy_cycles = 40;

    repeat (64) @(posedge core_clk_pin);
    core_rst_pin = 1'b1;
    hresetn_pin = 1'b1;
    repeat (10) @(posedge hclk);
    check(!$isunknown({bist_done, bist_fail, bist_mode, bist_start, bist_hold, u_top.ren, u_top.wen, u_lane0.ren, u_lane0.wen}),
          "bist outputs known after reset");

    // start while the output is busy
    access(1'b1, REG_BIST_CTRL, 32'd1, rdata, error);
    check(!error, "bist start write");
    check(bist_hold, "hold raised");
    repeat (busy_cycles) @(posedge core_clk);
    check(busy_cycles < 10 || !bist_mode, "bist mode before the output was idle");
    @(negedge core_clk);
    out_idle = 1'b1;
    idle_time = $time;
    @(posedge bist_mode);
    mode_time = $time;
    check(mode_time - idle_time < 5 * CORE_PERIOD, "bist mode follows idle output");

    // a second start is ignored
    access(1'b1, REG_BIST_CTRL, 32'd1, rdata, error);

    do begin
      access(1'b0, REG_BIST_STATUS, '0, status, error);
      check(!error, "status read");
    end while (!status[0] && $time < 64'd30_000_000);
    check(status[0], "bist done");
    check(status[1], "bist mode in status");
    check(status[8:4] == 5'b11111, "every controller done");
    check(start_pulses == 1, $sformatf("%0d start pulses", start_pulses));

    access(1'b0, REG_BIST_FAIL0, '0, fail0, error);
    access(1'b0, REG_BIST_FAIL1, '0, fail1, error);
    access(1'b0, REG_BIST_CYCLES, '0, cycles, error);
    $display("fail bits %h %h", fail1[10:0], fail0);
    $display("bist_cycles %0d (top controller %0d, lane controller %0d)", cycles, top_cycles, lane_cycles);
    check({fail1[10:0], fail0} == expected_fails(expect_fail), "fail bits");
    check(status[2] == (expect_fail >= 0), "fail flag in status");
    check(cycles <= 12000, "bist within 12,000 cycles");

    // only a core reset leaves bist mode
    repeat (100) @(posedge core_clk);
    check(bist_mode, "bist mode held");
    core_rst_pin = 1'b0;
    repeat (64) @(posedge core_clk_pin);
    core_rst_pin = 1'b1;
    repeat (10) @(posedge hclk);
    check(!bist_mode && !bist_hold, "core reset leaves bist mode");
    do begin
      access(1'b0, REG_CORE_STATE, '0, rdata, error);
    end while (!rdata[0]);
    access(1'b0, REG_BIST_STATUS, '0, status, error);
    check(!error && status == 0, $sformatf("status after reset %h", status));

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
