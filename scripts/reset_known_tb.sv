`timescale 1ns / 1ps

module reset_known_tb;
  logic core_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic seg_valid = 0;
  logic [255:0] seg_data = '0;
  logic [63:0] seg_side = '0;
  logic name_ready = 1;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'd3;
  logic [31:0] hwdata = '0;
  logic scan_en = 0;
  logic test_mode = 0;
  wire seg_ready;
  wire name_valid;
  wire [63:0] name_data;
  wire name_last;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  integer unknown = 0;
  bit checking = 0;

  // one slave on the bus, so the slave's own ready ends each transfer
  wire hready = hreadyout;

  panaro_sni dut (.*, .scan_in('0), .scan_out());

  always #0.4445 core_clk = ~core_clk;
  always #1.0 hclk = ~hclk;

  // control outputs, sampled on every edge of their clock once the resets have ended
  always @(posedge core_clk) begin
    if (checking && $isunknown({seg_ready, name_valid, name_last})) begin
      unknown++;
      if (unknown <= 10) $error("unknown core output at %0t: seg_ready %b name_valid %b name_last %b", $time, seg_ready, name_valid, name_last);
    end
  end
  always @(posedge hclk) begin
    if (checking && $isunknown({hreadyout, hresp})) begin
      unknown++;
      if (unknown <= 10) $error("unknown AHB output at %0t: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end
  end

  task automatic read(input logic [11:0] address, input logic [31:0] known, input string name);
    integer waited;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 0;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    if (hreadyout !== 1'b1 || $isunknown(hresp) || $isunknown(hrdata & known)) begin
      unknown++;
      $error("%s reads %b with hreadyout %b hresp %b", name, hrdata, hreadyout, hresp);
    end else begin
      $display("%s 0x%08h hresp %b after %0d wait states", name, hrdata, hresp, waited);
    end
  endtask

  initial begin
    // both resets at their minimum length, the core's 64 cycles being the longer
    repeat (70) @(posedge core_clk);
    @(negedge hclk);
    hresetn = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (4) @(posedge core_clk);
    checking = 1;
    repeat (200) @(posedge core_clk);

    // status read over AHB-Lite, done, mode, fail, hold and each controller's done, then the fail bits
    read(12'h004, 32'h0000_0001, "CORE_STATE");
    read(12'h048, 32'h0000_01ff, "BIST_STATUS");
    read(12'h04c, 32'hffff_ffff, "BIST_FAIL0");
    read(12'h050, 32'h0000_07ff, "BIST_FAIL1");
    repeat (20) @(posedge core_clk);
    $display("KNOWN unknown samples %0d", unknown);
    if (unknown != 0) $error("control outputs were unknown after reset");
    $finish;
  end
endmodule
