module panaro_sni (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            seg_valid,
  output logic                            seg_ready,
  input  logic [255:0]                    seg_data,
  input  logic [63:0]                     seg_side,
  output logic                            name_valid,
  input  logic                            name_ready,
  output logic [63:0]                     name_data,
  output logic                            name_last,
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            hsel,
  input  logic [11:0]                     haddr,
  input  logic [1:0]                      htrans,
  input  logic                            hwrite,
  input  logic [2:0]                      hsize,
  input  logic [2:0]                      hburst,
  input  logic [3:0]                      hprot,
  input  logic [31:0]                     hwdata,
  input  logic                            hready,
  output logic                            hreadyout,
  output logic                            hresp,
  output logic [31:0]                     hrdata,
  input  logic                            scan_clk,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [sni_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [sni_pkg::SCAN_CHAINS-1:0] scan_out
);

  import sni_pkg::*;

  localparam int LANE_CHAINS = sni_lane_pkg::SCAN_CHAINS_LANE;
  localparam int LANE_MACROS = sni_lane_pkg::LANE_MACROS;

  // clocks and resets
  logic core_clock;
  logic fabric_clock;
  logic core_reset_n;
  logic fabric_reset_n;

  sni_clk_rst u_clk_rst (
    .core_clk(core_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .core_clk_out(core_clock),
    .hclk_out(fabric_clock),
    .core_rst_n_sync(core_reset_n),
    .hresetn_sync(fabric_reset_n)
  );

  // The core reset reaches each unit through a register of its own, which placement puts among the
  // unit's flops, since one net from the synchronizer across the die took longer than a core period. Every
  // unit leaves reset on the same edge, one after the synchronizer, and seg_ready and name_valid still
  // drop with the synchronizer's output.
  logic             regs_reset_n;
  logic             bus_reset_n;
  logic             bist_reset_n;
  logic             seg_in_reset_n;
  logic             stage_reset_n;
  logic             dispatch_reset_n;
  logic             store_reset_n;
  logic             out_reset_n;
  logic [LANES-1:0] lane_reset_n;

  always_ff @(posedge core_clock) begin
    regs_reset_n <= core_reset_n;
    bus_reset_n <= core_reset_n;
    bist_reset_n <= core_reset_n;
    seg_in_reset_n <= core_reset_n;
    stage_reset_n <= core_reset_n;
    dispatch_reset_n <= core_reset_n;
    store_reset_n <= core_reset_n;
    out_reset_n <= core_reset_n;
    lane_reset_n <= {LANES{core_reset_n}};
  end

  logic seg_in_ready;
  logic name_out_valid;

  assign seg_ready = seg_in_ready & core_reset_n;
  assign name_valid = name_out_valid & core_reset_n;

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // lane chains meet the ports only while shifting, so their far ends are not timed in function
  logic [LANES*LANE_CHAINS-1:0] lane_scan_out;

  logic [LANES*LANE_CHAINS-1:0] lane_scan_in;

  assign lane_scan_in = scan_in[SCAN_CHAINS-1:SCAN_CHAINS_TOP] & {LANES*LANE_CHAINS{scan_en}};
  assign scan_out[SCAN_CHAINS-1:SCAN_CHAINS_TOP] = lane_scan_out & {LANES*LANE_CHAINS{scan_en}};

  // register access
  logic        xfer_req;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  sni_ahb u_ahb (
    .hclk(fabric_clock),
    .hresetn(fabric_reset_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .core_rst_n(core_reset_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata)
  );

  logic                     ev_seg_beat;
  logic                     ev_rule_drop;
  logic                     ev_record_out;
  logic                     ev_name_trunc;
  logic                     bist_hold;
  logic                     out_idle;
  logic                     bist_mode;
  logic                     bist_start;
  logic [4:0]               bist_done;
  logic [ALL_MACROS-1:0]    bist_fail;
  logic [LANES-1:0]         lreg_valid;
  logic                     lreg_write;
  logic [5:0]               lreg_addr;
  logic [31:0]              lreg_wdata;
  logic [LANES*32-1:0]      lreg_rdata;

  sni_regs #(
    .LANE_PIPE_STAGES(2)
  ) u_regs (
    .core_clk(core_clock),
    .core_rst_n(regs_reset_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .ev_seg_beat(ev_seg_beat),
    .ev_rule_drop(ev_rule_drop),
    .ev_record_out(ev_record_out),
    .ev_name_trunc(ev_name_trunc),
    .bist_hold(bist_hold),
    .out_idle(out_idle),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lreg_valid(lreg_valid),
    .lreg_write(lreg_write),
    .lreg_addr(lreg_addr),
    .lreg_wdata(lreg_wdata),
    .lreg_rdata(lreg_rdata)
  );

  // lane register bus and bist start, registered beside each lane's west edge
  logic [LANES-1:0]    lane_lreg_valid;
  logic [LANES-1:0]    lane_lreg_write;
  logic [LANES*6-1:0]  lane_lreg_addr;
  logic [LANES*32-1:0] lane_lreg_wdata;
  logic [LANES*32-1:0] lane_lreg_rdata;
  logic [LANES-1:0]    lane_bist_start;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bus
    logic        gclk_access;
    logic [5:0]  addr_q;
    logic [31:0] wdata_q;
    logic [31:0] rdata_q;

    always_ff @(posedge core_clock) begin
      if (!bus_reset_n) begin
        lane_lreg_valid[l] <= 1'b0;
        lane_lreg_write[l] <= 1'b0;
        lane_bist_start[l] <= 1'b0;
      end else begin
        lane_lreg_valid[l] <= lreg_valid[l];
        lane_lreg_write[l] <= lreg_write;
        lane_bist_start[l] <= bist_start;
      end
    end

    sni_clock_gate u_access_gate (
      .clk(core_clock),
      .en(lreg_valid[l]),
      .test_en(scan_en),
      .gclk(gclk_access)
    );

    always_ff @(posedge gclk_access) begin
      addr_q <= lreg_addr;
      wdata_q <= lreg_wdata;
    end

    always_ff @(posedge core_clock) begin
      rdata_q <= lane_lreg_rdata[32*l +: 32];
    end

    assign lane_lreg_addr[6*l +: 6] = addr_q;
    assign lane_lreg_wdata[32*l +: 32] = wdata_q;
    assign lreg_rdata[32*l +: 32] = rdata_q;
  end

  // memory bist of the staging banks and the name store
  // the lanes see bist_start through the stage above and their own input register, so the
  // top controller's copy is delayed by two cycles to start in the same cycle
  logic                 bist_start_stage;
  logic                 bist_start_top;
  logic [TOP_MACROS-1:0] bist_ren;
  logic [TOP_MACROS-1:0] bist_wen;
  logic [7:0]           bist_addr;
  logic [BEAT_BITS-1:0] bist_wdata;
  logic [BEAT_BITS-1:0] bist_wmask;
  logic [BEAT_BITS-1:0] bank0_rdata;
  logic [BEAT_BITS-1:0] bank1_rdata;
  logic [BEAT_BITS-1:0] store_rdata;

  always_ff @(posedge core_clock) begin
    if (!bist_reset_n) begin
      bist_start_stage <= 1'b0;
      bist_start_top <= 1'b0;
    end else begin
      bist_start_stage <= bist_start;
      bist_start_top <= bist_start_stage;
    end
  end

  sni_bist #(
    .MACROS(TOP_MACROS),
    .DATA_BITS(BEAT_BITS),
    .ADDR_BITS(8),
    .MACRO_ADDR_BITS({4'd6, 4'd8, 4'd8}),
    .MACRO_MASKED(3'b000),
    .MACRO_DATA_BITS({3{10'd256}})
  ) u_bist (
    .clk(core_clock),
    .rst_n(bist_reset_n),
    .start(bist_start_top),
    .done(bist_done[0]),
    .fail(bist_fail[TOP_MACROS-1:0]),
    .bist_ren(bist_ren),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .rdata({store_rdata, bank1_rdata, bank0_rdata})
  );

  // segment input
  logic                 beat_valid;
  logic [1:0]           beat_lane;
  logic [BEAT_BITS-1:0] beat_data;
  logic [SIDE_BITS-1:0] beat_side;
  logic                 beat_stall;

  sni_seg_in u_seg_in (
    .core_clk(core_clock),
    .core_rst_n(seg_in_reset_n),
    .scan_en(scan_en),
    .bist_hold(bist_hold),
    .seg_valid(seg_valid),
    .seg_ready(seg_in_ready),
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

  // staging banks
  logic [LANES-1:0]       disp_credit;
  logic [1:0]             bank_ce;
  logic [1:0]             bank_we;
  logic [15:0]            bank_addr;
  logic [BEAT_BITS-1:0]   bank_wdata;
  logic [1:0]             read_valid;
  logic [3:0]             read_lane;
  logic [2*BEAT_BITS-1:0] read_data;
  logic [2*SIDE_BITS-1:0] read_side;
  logic [LANES-1:0]       bypass;

  sni_stage u_stage (
    .core_clk(core_clock),
    .core_rst_n(stage_reset_n),
    .scan_en(scan_en),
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
    .bank_rdata({bank1_rdata, bank0_rdata}),
    .read_valid(read_valid),
    .read_lane(read_lane),
    .read_data(read_data),
    .read_side(read_side),
    .bypass(bypass)
  );

  sni_sram_256x256 u_bank0 (
    .clk(core_clock),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[7:0]),
    .wdata(bank_wdata),
    .rdata(bank0_rdata),
    .bist_mode(bist_mode),
    .bist_ce(bist_ren[MACRO_STAGE0] | bist_wen[MACRO_STAGE0]),
    .bist_we(bist_wen[MACRO_STAGE0]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  sni_sram_256x256 u_bank1 (
    .clk(core_clock),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[15:8]),
    .wdata(bank_wdata),
    .rdata(bank1_rdata),
    .bist_mode(bist_mode),
    .bist_ce(bist_ren[MACRO_STAGE1] | bist_wen[MACRO_STAGE1]),
    .bist_we(bist_wen[MACRO_STAGE1]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // dispatch buses
  logic [LANES-1:0]           disp_valid;
  logic [LANES*BEAT_BITS-1:0] disp_data;
  logic [LANES*SIDE_BITS-1:0] disp_side;

  sni_dispatch u_dispatch (
    .core_clk(core_clock),
    .core_rst_n(dispatch_reset_n),
    .scan_en(scan_en),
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

  // lanes, west to east
  logic [LANES-1:0]           res_valid;
  logic [LANES-1:0]           res_seq;
  logic [LANES-1:0]           res_record;
  logic [LANES*4-1:0]         res_ctx;
  logic [LANES-1:0]           res_slot;
  logic [LANES*BEAT_BITS-1:0] res_data;
  logic [LANES*32-1:0]        res_meta;
  logic [LANES-1:0]           res_grant;
  logic [LANES-1:0]           slot_free;
  logic [LANES*4-1:0]         slot_free_ctx;

  sni_lane u_lane0 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .disp_valid(disp_valid[0]),
    .disp_data(disp_data[BEAT_BITS*0 +: BEAT_BITS]),
    .disp_side(disp_side[SIDE_BITS*0 +: SIDE_BITS]),
    .disp_credit(disp_credit[0]),
    .res_valid(res_valid[0]),
    .res_seq(res_seq[0]),
    .res_record(res_record[0]),
    .res_ctx(res_ctx[4*0 +: 4]),
    .res_slot(res_slot[0]),
    .res_data(res_data[BEAT_BITS*0 +: BEAT_BITS]),
    .res_meta(res_meta[32*0 +: 32]),
    .res_grant(res_grant[0]),
    .slot_free(slot_free[0]),
    .slot_free_ctx(slot_free_ctx[4*0 +: 4]),
    .lreg_valid(lane_lreg_valid[0]),
    .lreg_write(lane_lreg_write[0]),
    .lreg_addr(lane_lreg_addr[6*0 +: 6]),
    .lreg_wdata(lane_lreg_wdata[32*0 +: 32]),
    .lreg_rdata(lane_lreg_rdata[32*0 +: 32]),
    .bist_mode(bist_mode),
    .bist_start(lane_bist_start[0]),
    .bist_done(bist_done[1+0]),
    .bist_fail(bist_fail[TOP_MACROS + 0*LANE_MACROS +: LANE_MACROS])
  );

  sni_lane u_lane1 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .disp_valid(disp_valid[1]),
    .disp_data(disp_data[BEAT_BITS*1 +: BEAT_BITS]),
    .disp_side(disp_side[SIDE_BITS*1 +: SIDE_BITS]),
    .disp_credit(disp_credit[1]),
    .res_valid(res_valid[1]),
    .res_seq(res_seq[1]),
    .res_record(res_record[1]),
    .res_ctx(res_ctx[4*1 +: 4]),
    .res_slot(res_slot[1]),
    .res_data(res_data[BEAT_BITS*1 +: BEAT_BITS]),
    .res_meta(res_meta[32*1 +: 32]),
    .res_grant(res_grant[1]),
    .slot_free(slot_free[1]),
    .slot_free_ctx(slot_free_ctx[4*1 +: 4]),
    .lreg_valid(lane_lreg_valid[1]),
    .lreg_write(lane_lreg_write[1]),
    .lreg_addr(lane_lreg_addr[6*1 +: 6]),
    .lreg_wdata(lane_lreg_wdata[32*1 +: 32]),
    .lreg_rdata(lane_lreg_rdata[32*1 +: 32]),
    .bist_mode(bist_mode),
    .bist_start(lane_bist_start[1]),
    .bist_done(bist_done[1+1]),
    .bist_fail(bist_fail[TOP_MACROS + 1*LANE_MACROS +: LANE_MACROS])
  );

  sni_lane u_lane2 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .disp_valid(disp_valid[2]),
    .disp_data(disp_data[BEAT_BITS*2 +: BEAT_BITS]),
    .disp_side(disp_side[SIDE_BITS*2 +: SIDE_BITS]),
    .disp_credit(disp_credit[2]),
    .res_valid(res_valid[2]),
    .res_seq(res_seq[2]),
    .res_record(res_record[2]),
    .res_ctx(res_ctx[4*2 +: 4]),
    .res_slot(res_slot[2]),
    .res_data(res_data[BEAT_BITS*2 +: BEAT_BITS]),
    .res_meta(res_meta[32*2 +: 32]),
    .res_grant(res_grant[2]),
    .slot_free(slot_free[2]),
    .slot_free_ctx(slot_free_ctx[4*2 +: 4]),
    .lreg_valid(lane_lreg_valid[2]),
    .lreg_write(lane_lreg_write[2]),
    .lreg_addr(lane_lreg_addr[6*2 +: 6]),
    .lreg_wdata(lane_lreg_wdata[32*2 +: 32]),
    .lreg_rdata(lane_lreg_rdata[32*2 +: 32]),
    .bist_mode(bist_mode),
    .bist_start(lane_bist_start[2]),
    .bist_done(bist_done[1+2]),
    .bist_fail(bist_fail[TOP_MACROS + 2*LANE_MACROS +: LANE_MACROS])
  );

  sni_lane u_lane3 (
    .core_clk(core_clock),
    .core_rst_n(lane_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(lane_scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .disp_valid(disp_valid[3]),
    .disp_data(disp_data[BEAT_BITS*3 +: BEAT_BITS]),
    .disp_side(disp_side[SIDE_BITS*3 +: SIDE_BITS]),
    .disp_credit(disp_credit[3]),
    .res_valid(res_valid[3]),
    .res_seq(res_seq[3]),
    .res_record(res_record[3]),
    .res_ctx(res_ctx[4*3 +: 4]),
    .res_slot(res_slot[3]),
    .res_data(res_data[BEAT_BITS*3 +: BEAT_BITS]),
    .res_meta(res_meta[32*3 +: 32]),
    .res_grant(res_grant[3]),
    .slot_free(slot_free[3]),
    .slot_free_ctx(slot_free_ctx[4*3 +: 4]),
    .lreg_valid(lane_lreg_valid[3]),
    .lreg_write(lane_lreg_write[3]),
    .lreg_addr(lane_lreg_addr[6*3 +: 6]),
    .lreg_wdata(lane_lreg_wdata[32*3 +: 32]),
    .lreg_rdata(lane_lreg_rdata[32*3 +: 32]),
    .bist_mode(bist_mode),
    .bist_start(lane_bist_start[3]),
    .bist_done(bist_done[1+3]),
    .bist_fail(bist_fail[TOP_MACROS + 3*LANE_MACROS +: LANE_MACROS])
  );

  // name store and output
  logic                 store_ce;
  logic                 store_we;
  logic [5:0]           store_addr;
  logic [BEAT_BITS-1:0] store_wdata;
  logic                 record_valid;
  logic [15:0]          record_handle;
  logic [7:0]           record_status;
  logic [7:0]           record_length;
  logic [1:0]           record_lane;
  logic                 arrive_valid;
  logic [63:0]          arrive_header;
  logic                 words_ready;
  logic                 word_valid;
  logic                 word_held;
  logic [BEAT_BITS-1:0] word_data;
  logic [63:0]          word_fresh;
  logic                 word_pop;
  logic                 record_start;
  logic                 record_done;

  sni_name_store u_name_store (
    .core_clk(core_clock),
    .core_rst_n(store_reset_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_record(res_record),
    .res_ctx(res_ctx),
    .res_slot(res_slot),
    .res_data(res_data),
    .res_meta(res_meta),
    .res_grant(res_grant),
    .slot_free(slot_free),
    .slot_free_ctx(slot_free_ctx),
    .store_ce(store_ce),
    .store_we(store_we),
    .store_addr(store_addr),
    .store_wdata(store_wdata),
    .store_rdata(store_rdata),
    .record_valid(record_valid),
    .record_handle(record_handle),
    .record_status(record_status),
    .record_length(record_length),
    .record_lane(record_lane),
    .words_ready(words_ready),
    .arrive_valid(arrive_valid),
    .arrive_header(arrive_header),
    .word_valid(word_valid),
    .word_held(word_held),
    .word_data(word_data),
    .word_fresh(word_fresh),
    .word_pop(word_pop),
    .record_start(record_start),
    .record_done(record_done),
    .ev_name_trunc(ev_name_trunc)
  );

  sni_sram_64x256 u_names (
    .clk(core_clock),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata),
    .bist_mode(bist_mode),
    .bist_ce(bist_ren[MACRO_NAMES] | bist_wen[MACRO_NAMES]),
    .bist_we(bist_wen[MACRO_NAMES]),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata(bist_wdata)
  );

  sni_name_out u_name_out (
    .core_clk(core_clock),
    .core_rst_n(out_reset_n),
    .bist_hold(bist_hold),
    .record_valid(record_valid),
    .record_handle(record_handle),
    .record_status(record_status),
    .record_length(record_length),
    .record_lane(record_lane),
    .words_ready(words_ready),
    .arrive_valid(arrive_valid),
    .arrive_header(arrive_header),
    .word_valid(word_valid),
    .word_held(word_held),
    .word_data(word_data),
    .word_fresh(word_fresh),
    .word_pop(word_pop),
    .record_start(record_start),
    .record_done(record_done),
    .name_valid(name_out_valid),
    .name_ready(name_ready),
    .name_data(name_data),
    .name_last(name_last),
    .out_idle(out_idle),
    .ev_record_out(ev_record_out)
  );

endmodule
