module panaro_sni_tb;

  import sni_pkg::*;
  import sni_lane_pkg::*;
  import sni_hello_gen::*;
  import sni_ref_model::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  realtime core_reset_at = 0.0;
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [255:0] seg_data = '0;
  logic [63:0] seg_side = '0;
  logic name_valid;
  logic name_ready = 1'b0;
  logic [63:0] name_data;
  logic name_last;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int FABRIC_RESET_CYCLES = 16;

  sni_reference model;
  string section = "";

  string test_name;
  int seed;

  // clocks
  int core_high_ps;
  int core_low_ps;
  int hclk_start_ps;

  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    core_clk = 1'b0;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.001;
    #(real'(hclk_start_ps) / 1000.0);
    forever begin
      #1.0;
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // segment stream driver and monitors
  segment_source source;
  bit presenting = 0;
  longint core_cycle = 0;
  longint beats_accepted = 0;
  longint stall_cycles = 0;
  longint last_accept_cycle = 0;
  bit measuring = 0;
  longint measure_cycles = 0;
  longint measure_beats = 0;
  bit core_up = 0;
  bit expect_quiet = 0;
  bit trace = 0;
  bit seg_noise = 1;

  // name_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER = 3;
  int ready_mode = READY_ALWAYS;
  int ready_low_percent = 0;
  int ready_stall_left = 0;

  function automatic logic next_name_ready();
    case (ready_mode)
      READY_RANDOM:
        return (source.noise_word() % 100) >= 32'(ready_low_percent);
      READY_BURSTS: begin
        if (ready_stall_left > 0) begin
          ready_stall_left--;
          return 1'b0;
        end
        if ((source.noise_word() % 100) < 32'(ready_low_percent))
          ready_stall_left = int'(source.noise_word() % 300);
        return 1'b1;
      end
      READY_NEVER:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void drive_core();
    if (!presenting) begin
      if (source.queue.size() > 0 && source.queue[0].idle) begin
        void'(source.queue.pop_front());
        seg_valid = 1'b0;
        seg_data = source.noise_data();
        seg_side = {source.noise_word(), source.noise_word()};
      end else if (source.queue.size() > 0) begin
        seg_valid = 1'b1;
        seg_data = source.queue[0].data;
        seg_side = source.queue[0].side;
        presenting = 1;
      end else begin
        seg_valid = seg_noise ? 1'(source.noise_word()) : 1'b0;
        seg_data = source.noise_data();
        seg_side = {source.noise_word(), source.noise_word()};
      end
    end
    name_ready = next_name_ready();
  endfunction

  // name stream monitor
  bit name_was_held = 0;
  logic [63:0] held_data;
  logic held_last;
  bit in_record = 0;
  bit took_inside_record = 0;
  longint record_gaps = 0;
  string first_gap = "";
  logic [15:0] record_handle;
  byte unsigned record_status;
  int record_length;
  int record_lane;
  int words_left;
  byte_queue_t record_name;
  longint record_seen;
  longint header_seen[int];
  longint words_taken = 0;
  longint record_seen_pending = 0;

  function automatic void restart_name_monitor();
    name_was_held = 0;
    in_record = 0;
    took_inside_record = 0;
  endfunction

  function automatic void take_word(logic [63:0] word, logic last, longint seen);
    if (!in_record) begin
      record_handle = word[15:0];
      record_status = word[23:16];
      record_length = int'(word[31:24]);
      record_lane = int'(word[33:32]);
      record_seen = seen;
      record_name = {};
      words_left = (record_length + 7) / 8;
      if (word[63:34] != 0)
        bench_fail($sformatf("record header %016x has bits above 33 set", word));
      if (last !== (words_left == 0)) begin
        bench_fail($sformatf("record header of handle %04x: name_last %0b with %0d name bytes", record_handle, last, record_length));
        return;
      end
      if (words_left == 0)
        finish_record();
      else
        in_record = 1;
      return;
    end
    for (int k = 0; k < 8; k++) begin
      if (record_name.size() < record_length)
        record_name.push_back(word[8*k +: 8]);
      else if (word[8*k +: 8] != 0)
        bench_fail($sformatf("name word of handle %04x: unused byte %0d is %02x", record_handle, k, word[8*k +: 8]));
    end
    words_left--;
    if (last !== (words_left == 0)) begin
      bench_fail($sformatf("name word of handle %04x: name_last %0b with %0d words to go", record_handle, last, words_left));
      in_record = 0;
      return;
    end
    if (words_left == 0) begin
      in_record = 0;
      finish_record();
    end
  endfunction

  function automatic void finish_record();
    header_seen[int'(record_handle)] = record_seen;
    model.record_out(record_handle, record_lane, record_status, record_name, record_seen);
  endfunction

  function automatic void sample_core();
    core_cycle++;
    bench_cycle = core_cycle;

    // ports held while the core is in reset, judged once the reset has seen a few clock edges
    // a reset driven in this very time step may not have reached the ports yet
    if (core_rst_n === 1'b0 && core_cycle > 4 && $realtime > core_reset_at) begin
      if (seg_ready !== 1'b0)
        bench_fail("seg_ready is not low during core reset");
      if (name_valid !== 1'b0)
        bench_fail("name_valid is not low during core reset");
    end
    if (core_up && core_rst_n === 1'b1) begin
      if ($isunknown(seg_ready) || $isunknown(name_valid))
        bench_fail("seg_ready or name_valid is unknown");
      if (name_valid === 1'b1 && ($isunknown(name_data) || $isunknown(name_last)))
        bench_fail("name_data or name_last is unknown while name_valid is high");
    end
    if (expect_quiet && seg_ready === 1'b1)
      bench_fail("seg_ready is high while BIST holds the input");

    // segment handshake
    if (presenting) begin
      if (measuring)
        measure_cycles++;
      if (seg_ready === 1'b1) begin
        if (trace)
          $display("trace %0d: beat %016x", core_cycle, seg_side);
        beats_accepted++;
        last_accept_cycle = core_cycle;
        if (measuring)
          measure_beats++;
        model.beat(seg_side, seg_data, core_cycle);
        if (source.queue.size() > 0)
          void'(source.queue.pop_front());
        presenting = 0;
      end else
        stall_cycles++;
    end

    // name stream
    if (core_rst_n === 1'b1) begin
      if (name_was_held) begin
        if (name_valid !== 1'b1 || name_data !== held_data || name_last !== held_last)
          bench_fail("name stream changed before its word was taken");
      end
      if (took_inside_record && name_valid !== 1'b1) begin
        if (record_gaps == 0)
          first_gap = $sformatf("record of handle %04x at core cycle %0d", record_handle, core_cycle);
        record_gaps++;
      end
      took_inside_record = 0;
      if (trace && (name_valid === 1'b1 || in_record))
        $display("trace %0d: name_valid %b name_ready %b last %b data %016x", core_cycle, name_valid, name_ready,
                 name_last, name_data);
      if (name_valid === 1'b1 && name_ready === 1'b1) begin
        words_taken++;
        take_word(name_data, name_last, name_was_held ? record_seen_pending : core_cycle);
        took_inside_record = in_record;
      end
      if (name_valid === 1'b1 && name_ready !== 1'b1 && !name_was_held)
        record_seen_pending = core_cycle;
      name_was_held = name_valid === 1'b1 && name_ready !== 1'b1;
      held_data = name_data;
      held_last = name_last;
    end else
      restart_name_monitor();
  endfunction

  initial begin : core_tick
    forever begin
      @(negedge core_clk);
      drive_core();
      #(real'(core_low_ps - 20) / 1000.0);
      sample_core();
    end
  end

  // AHB-Lite master
  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [2:0] burst;
    logic [31:0] wdata;
    logic [3:0] waits;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0] ahb_rdata[];
  logic ahb_error[];
  bit ahb_aborted = 0;
  bit ahb_busy = 0;
  realtime fabric_release = -1.0;
  longint fabric_release_cycle = 0;
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  longint hclk_cycle = 0;
  longint core_release_cycle = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  function automatic ahb_request_t request(bit write, logic [11:0] address, logic [31:0] wdata);
    ahb_request_t item;
    item.select = 1'b1;
    item.trans = TRANS_NONSEQ;
    item.write = write;
    item.address = address;
    item.size = 3'b010;
    item.burst = 3'b000;
    item.wdata = wdata;
    item.waits = 0;
    return item;
  endfunction

  function automatic void ahb_idle_bus();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = source.noise_word();
    hwrite = source.noise_word() & 1;
    hsize = 3'b010;
    hburst = 3'b000;
    hwdata = source.noise_word();
    other_phase = 1'b0;
    other_ready = 1'b1;
  endfunction

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // runs ahb_requests back to back, address phase of one beside the data phase of the one before
  task automatic ahb_execute();
    int issued = 0;
    int data_index = -1;
    bit data_ours = 0;
    int other_waits = 0;
    bit error_wait = 0;
    int guard = 0;
    longint data_start = 0;
    ahb_busy = 1;
    ahb_aborted = 0;
    ahb_rdata = new[ahb_requests.size()];
    ahb_error = new[ahb_requests.size()];
    foreach (ahb_rdata[i]) begin
      ahb_rdata[i] = 'x;
      ahb_error[i] = 1'b0;
    end
    while (issued < ahb_requests.size() || data_index >= 0) begin
      // an access may start in the very cycle the fabric reset ends
      if ($realtime != fabric_release)
        @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1;
        break;
      end
      if (issued < ahb_requests.size()) begin
        hsel = ahb_requests[issued].select;
        htrans = ahb_requests[issued].trans;
        haddr = ahb_requests[issued].address;
        hwrite = ahb_requests[issued].write;
        hsize = ahb_requests[issued].size;
        hburst = ahb_requests[issued].burst;
        hprot = 4'b0011;
      end else begin
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        haddr = source.noise_word();
        hwrite = source.noise_word() & 1;
      end
      if (data_index >= 0 && ahb_requests[data_index].write)
        hwdata = ahb_requests[data_index].wdata;
      else
        hwdata = source.noise_word();
      other_phase = data_index >= 0 && !data_ours;
      other_ready = !other_phase || other_waits == 0;
      #0.98;
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1;
        break;
      end
      if ($isunknown(hreadyout) || (data_ours && data_index >= 0 && $isunknown(hresp)))
        bench_fail("hreadyout or hresp is unknown");
      if (error_wait && !(hresp === 1'b1 && hreadyout === 1'b1))
        bench_fail("ERROR response is not two cycles long");
      if (data_index >= 0 && data_ours && hclk_cycle - data_start > 20)
        bench_fail($sformatf("access to %03x takes more than 20 hclk cycles", ahb_requests[data_index].address));
      if (hready === 1'b1) begin
        if (data_index >= 0 && data_ours) begin
          ahb_rdata[data_index] = hrdata;
          ahb_error[data_index] = hresp;
          if (hresp === 1'b1 && !error_wait)
            bench_fail($sformatf("ERROR response to %03x without its first cycle", ahb_requests[data_index].address));
        end
        error_wait = 0;
        data_index = -1;
        if (issued < ahb_requests.size()) begin
          if (ahb_requests[issued].trans[1]) begin
            data_index = issued;
            data_start = hclk_cycle;
            data_ours = ahb_requests[issued].select;
            other_waits = ahb_requests[issued].waits;
          end
          issued++;
        end
        guard = 0;
      end else begin
        if (data_index < 0 && hclk_cycle > fabric_release_cycle + 3)
          bench_fail("hreadyout low with no transfer in its data phase");
        if (data_ours && data_index >= 0) begin
          if (hresp === 1'b1)
            error_wait = 1;
        end else if (other_waits > 0)
          other_waits--;
        guard++;
        if (guard > 4000) begin
          bench_fail($sformatf("AHB transfer to %03x never completes", haddr));
          ahb_aborted = 1;
          break;
        end
      end
    end
    @(negedge hclk);
    ahb_idle_bus();
    ahb_busy = 0;
  endtask

  // every transfer list runs through this one process
  int ahb_calls = 0;
  int ahb_served = 0;

  initial begin : ahb_server
    forever begin
      wait (ahb_calls != ahb_served);
      ahb_execute();
      ahb_served = ahb_calls;
    end
  end

  task automatic ahb_run();
    ahb_calls++;
    wait (ahb_served == ahb_calls);
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    ahb_requests = {};
    ahb_requests.push_back(request(write, address, wdata));
    ahb_run();
    rdata = ahb_rdata[0];
    error = ahb_aborted ? 1'bx : ahb_error[0];
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(0, address, 0, data, error);
    if (error !== 1'b0)
      bench_fail($sformatf("read of %03x ended with response %b", address, error));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(1, address, data, unused, error);
    if (error !== 1'b0)
      bench_fail($sformatf("write of %03x ended with response %b", address, error));
  endtask

  task automatic reg_expect(logic [11:0] address, longint expected, string what);
    logic [31:0] data;
    longint saturated = expected > 64'hffff_ffff ? 64'hffff_ffff : expected;
    reg_read(address, data);
    if (data !== saturated[31:0])
      bench_fail($sformatf("%s%s (%03x) reads %0d, expected %0d", section == "" ? "" : {section, ": "}, what, address,
                           data, saturated));
  endtask

  function automatic logic [11:0] lane_register(int lane, logic [5:0] word);
    return REG_LANE_BASE + 12'(lane * REG_LANE_STRIDE) + 12'(4 * word);
  endfunction

  // counter checks, each group only where the run makes it exact
  localparam int CHECK_TOP = 1;
  localparam int CHECK_FLOWS = 2;
  localparam int CHECK_BYTES = 4;
  localparam int CHECK_CONFLICTS = 8;
  localparam int CHECK_BELOW = 16;

  // a flow's window and the shared name words
  localparam int WINDOW_BYTES = 2 * ROWS_PER_CTX * ROW_BYTES;
  localparam int POOL_WORDS = 64 - LANES * CONTEXTS;

  // counters are compared as changes since their last check, so that one miss is reported once
  longint counter_read[int];
  longint counter_model[int];

  function automatic void forget_counters();
    counter_read.delete();
    counter_model.delete();
  endfunction

  task automatic check_counters(int groups);
    model.plan_counter_checks((groups & CHECK_TOP) != 0, (groups & CHECK_FLOWS) != 0, (groups & CHECK_BYTES) != 0,
                              (groups & CHECK_BELOW) != 0, (groups & CHECK_CONFLICTS) != 0);
    foreach (model.check_addresses[i]) begin
      int address = int'(model.check_addresses[i]);
      longint value = model.check_values[i];
      longint read_before = counter_read.exists(address) ? counter_read[address] : 0;
      longint model_before = counter_model.exists(address) ? counter_model[address] : 0;
      logic [31:0] data;
      reg_read(model.check_addresses[i], data);
      if (longint'(data) - read_before != value - model_before)
        bench_fail($sformatf("%s%s (%03x) reads %0d, expected %0d", section == "" ? "" : {section, ": "},
                             model.check_labels[i], address, longint'(data) - read_before + model_before, value));
      counter_read[address] = longint'(data);
      counter_model[address] = value;
    end
  endtask

  function automatic byte_queue_t realistic_hello(int size, int records);
    hello_builder builder = new();
    byte_queue_t stream;
    builder.realistic(size);
    if (records > 1)
      builder.fragment(records, size);
    stream = builder.stream();
    return stream;
  endfunction

  // where a name starts in a stream, -1 if it is not there
  function automatic int find_bytes(byte_queue_t stream, byte_queue_t pattern);
    for (int i = 0; i + pattern.size() <= stream.size(); i++) begin
      bit same = 1;
      foreach (pattern[k])
        if (stream[i + k] != pattern[k]) begin
          same = 0;
          break;
        end
      if (same)
        return i;
    end
    return -1;
  endfunction

  // waits
  task automatic core_wait(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  task automatic wait_sent(int limit);
    int waited = 0;
    while (source.queue.size() > 0 || presenting) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("segment stream stalled with %0d beats left", source.queue.size()));
        source.queue = {};
        presenting = 0;
        seg_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_records(int limit);
    int waited = 0;
    while (model.pending() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%0d records still missing after %0d cycles", model.pending(), limit));
        model.give_up();
        return;
      end
    end
    core_wait(8);
  endtask

  task automatic drain(int limit);
    wait_sent(limit);
    wait_records(limit);
  endtask

  // resets
  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    core_up = 0;
    expect_quiet = 0;
    model.core_reset();
    forget_counters();
    restart_name_monitor();
  endfunction

  // random valid beats while the reset is held, quiet for the last few cycles
  task automatic hold_core_reset(int cycles);
    seg_noise = 1;
    repeat (cycles - 4)
      @(negedge core_clk);
    seg_noise = 0;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_up = 1;
    core_release_cycle = hclk_cycle;
  endtask

  // CORE_STATE follows a core reset within four hclk cycles of its end
  task automatic expect_core_state();
    logic [31:0] state;
    while (hclk_cycle < core_release_cycle + 5)
      @(posedge hclk);
    reg_read(REG_CORE_STATE, state);
    if (state !== 32'h1)
      bench_fail($sformatf("CORE_STATE reads %08x five hclk cycles after core reset", state));
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    assert_core_reset();
    hold_core_reset(cycles);
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (seg_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        bench_fail("seg_ready does not rise after reset");
        return;
      end
    end
  endtask

  task automatic start_up();
    logic [31:0] id;
    fork
      hold_core_reset(CORE_RESET_CYCLES);
      begin
        repeat (FABRIC_RESET_CYCLES)
          @(negedge hclk);
        ahb_idle_bus();
        hresetn = 1'b1;
        fabric_release = $realtime;
        fabric_release_cycle = hclk_cycle;
      end
    join
    wait_core_ready();
    hclk_wait(2);
    reg_read(REG_ID, id);
    if (id !== ID_VALUE)
      bench_fail($sformatf("ID reads %08x", id));
  endtask

  // sustained workload
  class workload_flow;
    logic [15:0] handle;
    logic [31:0] first_sequence;
    byte_queue_t stream;
    piece_queue_t pieces;
    int next_piece;
    int lane;
  endclass

  // queue position at which each context is taken to be free again, per lane
  longint lane_release[LANES][$];

  function automatic int lane_load(int lane, longint now);
    int busy = 0;
    for (int i = 0; i < lane_release[lane].size(); i++)
      if (lane_release[lane][i] < 0 || lane_release[lane][i] > now)
        busy++;
    return busy;
  endfunction

  function automatic workload_flow start_flow(int lane, bit in_order, bit single_record);
    workload_flow flow = new();
    int records = single_record ? 1 : random_range(2, 4);
    flow.handle = source.new_handle(lane);
    flow.lane = lane_of(flow.handle);
    flow.first_sequence = random_word();
    flow.stream = realistic_hello(random_range(380, 500), records);
    if (in_order)
      flow.pieces = cut(flow.stream.size(), random_chance(50) ? 1460 : random_range(200, 600));
    else begin
      flow.pieces = cut_random(flow.stream.size(), 24, 200);
      flow.pieces = shuffled(flow.pieces);
      if (random_chance(30))
        flow.pieces.insert(random_range(1, flow.pieces.size()), flow.pieces[random_range(0, flow.pieces.size() - 1)]);
    end
    flow.next_piece = 0;
    source.push_open(flow.handle, flow.first_sequence);
    lane_release[flow.lane].push_back(-1);
    return flow;
  endfunction

  int one_lane_flows = 2;

  function automatic void build_workload(int total);
    workload_flow active[$];
    int single_lane = random_range(0, LANES - 1);
    while (source.queue.size() < total || active.size() > 0) begin
      longint now = source.queue.size();
      bit one_lane = now >= total * 4 / 10 && now < total * 6 / 10;
      int limit = one_lane ? one_lane_flows : 8;
      int lane = -1;

      // a new flow where a lane has a context to spare
      if (active.size() < limit && now < total) begin
        if (one_lane && lane_load(single_lane, now) < 6)
          lane = single_lane;
        else if (!one_lane || active.size() == 0) begin
          int start = random_range(0, LANES - 1);
          for (int i = 0; i < LANES; i++)
            if (lane < 0 && lane_load((start + i) % LANES, now) < 6)
              lane = (start + i) % LANES;
        end
      end
      if (lane >= 0 && (active.size() == 0 || random_chance(35))) begin
        bit simple = one_lane || random_chance(40);
        active.push_back(start_flow(lane, simple, simple || random_chance(40)));
        continue;
      end
      if (active.size() == 0) begin
        source.push_idle(1);
        continue;
      end

      // next segment of one open flow
      begin
        int pick = random_range(0, active.size() - 1);
        workload_flow flow = active[pick];
        piece_t piece = flow.pieces[flow.next_piece];
        source.push_piece(flow.handle, flow.first_sequence, flow.stream, piece.offset, piece.length);
        flow.next_piece++;
        if (flow.next_piece == flow.pieces.size()) begin
          source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
          for (int i = 0; i < lane_release[flow.lane].size(); i++)
            if (lane_release[flow.lane][i] < 0) begin
              lane_release[flow.lane][i] = source.queue.size() + 80;
              break;
            end
          active.delete(pick);
        end
      end
    end
  endfunction

  task automatic test_workload();
    int total = 12000;
    longint figure;
    longint idle_before;
    void'($value$plusargs("beats=%d", total));
    void'($value$plusargs("one_lane_flows=%d", one_lane_flows));
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    build_workload(total);
    if (source.queue[0].idle || source.queue[source.queue.size() - 1].idle)
      bench_fail("workload does not hold seg_valid high");
    foreach (source.queue[i])
      if (source.queue[i].idle) begin
        bench_fail("workload has an idle cycle");
        break;
      end
    $display("workload: %0d beats", source.queue.size());
    measure_cycles = 0;
    measure_beats = 0;
    idle_before = stall_cycles;
    measuring = 1;
    wait_sent(total * 4);
    measuring = 0;
    figure = measure_cycles == 0 ? 0 : measure_beats * 1000 / measure_cycles;
    $display("workload: %0d beats in %0d cycles, %0d stall cycles", measure_beats, measure_cycles, stall_cycles - idle_before);
    $display("FIGURE seg_beats_per_kcycle %0d", figure);
    if (figure < 1000)
      bench_fail($sformatf("seg_beats_per_kcycle is %0d, below 1000", figure));
    wait_records(20000);
    ready_mode = READY_ALWAYS;
    core_wait(50);
    check_counters(CHECK_TOP | CHECK_FLOWS);
    $display("workload: %0d records", model.records_out);
  endtask

  // random workloads of a section are drawn from this many seeds, the run's own and those above it
  int section_seeds = 4;
  longint unsigned first_draw_state;

  // draw 0 goes on with the run's own sequence and draw k starts from seed + k
  // the sequence is then put back where draw 0 left it, so later sections see the same stimulus
  function automatic void section_seed(int draw);
    if (draw == 1)
      first_draw_state = sni_hello_gen::random_state;
    if (draw > 0)
      random_seed(longint'(seed + draw));
  endfunction

  function automatic void section_seeds_done();
    if (section_seeds > 1)
      sni_hello_gen::random_state = first_draw_state;
  endfunction

  // latency without contention
  task automatic test_latency();
    longint worst = 0;
    longint part_worst = 0;
    ready_mode = READY_ALWAYS;
    for (int draw = 0; draw < section_seeds; draw++) begin
      section_seed(draw);
      for (int i = 0; i < 8; i++) begin
        logic [15:0] handle = source.new_handle(i % LANES);
        logic [31:0] first_sequence = random_word();
        byte_queue_t stream = realistic_hello(random_range(400, 500), 1);
        longint latency;
        source.push_open(handle, first_sequence);
        wait_sent(100);
        core_wait(12);
        source.push_piece(handle, first_sequence, stream, 0, stream.size());
        wait_sent(200);
        wait_records(500);
        if (!header_seen.exists(int'(handle))) begin
          bench_fail($sformatf("no record for latency flow %04x", handle));
          continue;
        end
        latency = header_seen[int'(handle)] - 1 - last_accept_cycle;
        $display("latency: seed %0d flow %0d lane %0d, %0d cycles", seed + draw, i, i % LANES, latency);
        if (latency > part_worst)
          part_worst = latency;
        source.push_close(handle, first_sequence + 32'(stream.size()));
        drain(500);
        core_wait(12);
      end
    end
    section_seeds_done();
    $display("latency: worst %0d cycles over %0d seeds of random hellos", part_worst, section_seeds);
    if (part_worst > 20)
      bench_fail($sformatf("latency %0d cycles is over 20", part_worst));
    worst = part_worst;

    // a close in the cycle after the last data beat leaves with that beat, so the record of a flow closed
    // early follows its last data beat within the same limit; the hellos carry no name and are cut after
    // the fixed part, or before it
    for (int i = 0; i < 2 * LANES; i++) begin
      logic [15:0] handle = source.new_handle(i % LANES);
      logic [31:0] first_sequence = random_word();
      hello_builder builder = new();
      byte_queue_t stream;
      int cut_at;
      longint stalls_before;
      longint latency;
      builder.realistic(random_range(400, 500));
      builder.with_name = 0;
      builder.with_ech = 0;
      stream = builder.stream();
      cut_at = i < LANES ? random_range(stream.size() - 80, stream.size() - 1) : random_range(12, 40);
      source.push_open(handle, first_sequence);
      wait_sent(100);
      core_wait(12);
      stalls_before = stall_cycles;
      source.push_piece(handle, first_sequence, stream, 0, cut_at);
      source.push_close(handle, first_sequence + 32'(cut_at));
      wait_sent(200);
      wait_records(500);
      if (stall_cycles != stalls_before)
        bench_fail($sformatf("closed flow %04x was stalled for %0d cycles", handle, stall_cycles - stalls_before));
      if (!header_seen.exists(int'(handle))) begin
        bench_fail($sformatf("no record for closed flow %04x", handle));
        continue;
      end
      latency = header_seen[int'(handle)] - last_accept_cycle;
      $display("latency: closed flow %0d lane %0d, cut at %0d of %0d bytes, %0d cycles", i, i % LANES, cut_at,
               stream.size(), latency);
      if (latency > 20)
        bench_fail($sformatf("record of flow %04x closed after its last data beat took %0d cycles", handle, latency));
      if (latency > worst)
        worst = latency;
      drain(500);
      core_wait(12);
    end

    test_name_rate(worst);
    fixed_layout_latency(worst);
    drained_partial_row();
    $display("FIGURE sni_latency_cycles %0d", worst);
  endtask

  // A held run that ends in a partial row has that row's valid word read ahead, so the row is delivered
  // as soon as a complete row would be. The row is then empty, while beats of another flow pass the
  // trimmer, and the flow's next beat goes straight to the in-order queue. The lanes work side by side, and
  // the measured beats are sent one at a time, six or eight cycles apart, so that their records do not meet.
  task automatic drained_partial_row();
    byte_queue_t host = text_bytes("example.com");
    logic [15:0] handles[LANES][4];
    logic [31:0] firsts[LANES][4];
    byte_queue_t streams[LANES][4];
    longint accepted[LANES][3];
    section = "drained partial row";
    ready_mode = READY_ALWAYS;

    // hellos of 144 and 160 bytes held from byte 32, a third of 176 bytes held from byte 32 to 143, and a
    // fourth flow whose beats pass the trimmer while the third is drained
    for (int lane = 0; lane < LANES; lane++)
      for (int f = 0; f < 4; f++) begin
        handles[lane][f] = source.new_handle(lane);
        firsts[lane][f] = random_word() & ~32'(ROW_BYTES - 1);
        streams[lane][f] = plain_hello(0, 1, host, f == 0 ? 68 : f == 1 ? 84 : f == 2 ? 100 : 350, 1);
        source.push_open(handles[lane][f], firsts[lane][f]);
        if (f < 3)
          source.push_piece(handles[lane][f], firsts[lane][f], streams[lane][f], ROW_BYTES,
                            f == 2 ? 112 : streams[lane][f].size() - ROW_BYTES);
      end
    wait_sent(200);
    core_wait(12);

    // first rows of the first two flows, the partial last row one first
    for (int f = 0; f < 2; f++)
      for (int lane = 0; lane < LANES; lane++) begin
        source.push_piece(handles[lane][f], firsts[lane][f], streams[lane][f], 0, ROW_BYTES);
        wait_sent(100);
        accepted[lane][f] = last_accept_cycle;
        core_wait(7);
      end

    // first row of the third flow and ten beats of the fourth, then the third flow's last beat
    for (int lane = 0; lane < LANES; lane++) begin
      source.push_piece(handles[lane][2], firsts[lane][2], streams[lane][2], 0, ROW_BYTES);
      source.push_piece(handles[lane][3], firsts[lane][3], streams[lane][3], 2 * ROW_BYTES, 10 * ROW_BYTES);
    end
    wait_sent(200);
    core_wait(24);
    for (int lane = 0; lane < LANES; lane++) begin
      source.push_piece(handles[lane][2], firsts[lane][2], streams[lane][2], 144, streams[lane][2].size() - 144);
      wait_sent(100);
      accepted[lane][2] = last_accept_cycle;
      core_wait(5);
    end
    core_wait(24);

    for (int lane = 0; lane < LANES; lane++) begin
      longint latency[3];
      for (int f = 0; f < 3; f++)
        latency[f] = header_seen.exists(int'(handles[lane][f])) ? header_seen[int'(handles[lane][f])] - 1 - accepted[lane][f] : -1;
      if (trace)
        $display("drained_partial_row: lane %0d, %0d and %0d cycles from the first row, %0d from the last beat", lane,
                 latency[0], latency[1], latency[2]);
      if (latency[0] < 0 || latency[1] < 0 || latency[0] > latency[1])
        bench_fail($sformatf("lane %0d: record %0d cycles after the first row with a partial last row, %0d with a complete one",
                             lane, latency[0], latency[1]));
      if (latency[2] < 0 || latency[2] > 20)
        bench_fail($sformatf("lane %0d: record %0d cycles after the in-order beat that follows a drained partial row",
                             lane, latency[2]));
      source.push_piece(handles[lane][3], firsts[lane][3], streams[lane][3], 0, 2 * ROW_BYTES);
      source.push_piece(handles[lane][3], firsts[lane][3], streams[lane][3], 12 * ROW_BYTES,
                        streams[lane][3].size() - 12 * ROW_BYTES);
      for (int f = 0; f < 4; f++)
        source.push_close(handles[lane][f], firsts[lane][f] + 32'(streams[lane][f].size()));
    end
    drain(500);
    section = "";
  endtask

  // one record with a single suite, a name extension (none for an empty host) and padding (none for 0)
  // the fixed fill gives random bytes 00 to 1f and session ID bytes from 40 up
  function automatic byte_queue_t plain_hello(int session_bytes, int methods, byte_queue_t host, int padding,
                                              bit random_fill);
    hello_builder builder = new();
    byte_queue_t body;
    byte_queue_t extensions;
    byte_queue_t zeros;
    byte_queue_t handshake;
    byte_queue_t stream;
    builder.host = host;
    put16(body, 'h0303);
    for (int i = 0; i < 32; i++)
      put8(body, random_fill ? random_range(0, 255) : i);
    put8(body, session_bytes);
    for (int i = 0; i < session_bytes; i++)
      put8(body, random_fill ? random_range(0, 255) : 'h40 + i);
    put16(body, 2);
    put16(body, 'h1301);
    put8(body, methods);
    for (int i = 0; i < methods; i++)
      put8(body, i);
    if (host.size() > 0)
      append(extensions, builder.name_extension());
    if (padding > 0) begin
      repeat (padding)
        zeros.push_back(0);
      append(extensions, extension('h0015, zeros));
    end
    put16(body, extensions.size());
    append(body, extensions);
    put8(handshake, 1);
    put24(handshake, body.size());
    append(handshake, body);
    put8(stream, 'h16);
    put16(stream, 'h0301);
    put16(stream, handshake.size());
    append(stream, handshake);
    return stream;
  endfunction

  // every session ID of 0 to 32 bytes with 1 to 3 methods, one flow at a time from a row boundary
  task automatic fixed_layout_latency(inout longint worst);
    string base_hello = {"16030100520100004e0303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d",
                         "1e1f0f404142434445464748494a4b4c4d4e000213010100001400000010000e00000b6578616d706c",
                         "652e636f6d"};
    byte_queue_t host = text_bytes("example.com");
    longint layout_worst = 0;
    int late = 0;
    string late_layouts = "";
    int index = 0;
    section = "fixed layouts";
    if (!model.names_equal(plain_hello(15, 1, host, 0, 0), hex_bytes(base_hello)))
      bench_fail("fixed layouts: the base hello is not the 87-byte reference hello");
    for (int session_bytes = 0; session_bytes <= 32; session_bytes++)
      for (int methods = 1; methods <= 3; methods++) begin
        int lane = index % LANES;
        logic [15:0] handle = source.new_handle(lane);
        logic [31:0] first_sequence = random_word() & ~32'h1f;
        byte_queue_t stream = plain_hello(session_bytes, methods, host, 0, 0);
        longint stalls_before;
        longint latency;
        index++;
        model.expect_walk(stream, 8'h01, host, $sformatf("fixed layout %0d+%0d", session_bytes, methods));
        source.push_open(handle, first_sequence);
        wait_sent(100);
        core_wait(12);
        stalls_before = stall_cycles;
        source.push_piece(handle, first_sequence, stream, 0, stream.size());
        wait_sent(100);
        for (int waited = 0; waited < 100 && !header_seen.exists(int'(handle)); waited++)
          @(posedge core_clk);
        if (stall_cycles != stalls_before)
          bench_fail($sformatf("fixed layout %0d+%0d was stalled for %0d cycles", session_bytes, methods,
                               stall_cycles - stalls_before));
        if (!header_seen.exists(int'(handle)))
          bench_fail($sformatf("no record for fixed layout %0d+%0d", session_bytes, methods));
        else begin
          latency = header_seen[int'(handle)] - 1 - last_accept_cycle;
          if (trace)
            $display("fixed_layout: session ID %0d, methods %0d, %0d bytes, lane %0d, %0d cycles", session_bytes,
                     methods, stream.size(), lane, latency);
          if (latency > layout_worst)
            layout_worst = latency;
          if (latency > 20) begin
            late++;
            late_layouts = {late_layouts, $sformatf(" %0d+%0d", session_bytes, methods)};
          end
        end
        source.push_close(handle, first_sequence + 32'(stream.size()));
      end
    $display("fixed_layout: worst %0d cycles over %0d layouts, %0d over 20", layout_worst, index, late);
    if (late > 0)
      bench_fail($sformatf("fixed layouts: %0d of %0d over 20 cycles, worst %0d, session ID + methods:%s", late,
                           index, layout_worst, late_layouts));
    if (layout_worst > worst)
      worst = layout_worst;
    drain(500);
    check_counters(CHECK_TOP | CHECK_FLOWS);
    section = "";
  endtask

  // long names, rate and latency
  // A hello whose name extension sits at a chosen place, 0 first, 1 between two paddings or 2 last. In
  // the last place the name ends on the hello's final byte.
  int placed_end;

  function automatic byte_queue_t placed_hello(int name_bytes, int place, int size);
    hello_builder builder = new();
    byte_queue_t fixed;
    byte_queue_t name;
    byte_queue_t extensions;
    byte_queue_t handshake;
    byte_queue_t stream;
    byte_queue_t padding;
    int spare;
    int lead;

    builder.host = random_host(name_bytes);
    name = builder.name_extension();
    put16(fixed, 'h0303);
    put_random(fixed, 32);
    put8(fixed, 32);
    put_random(fixed, 32);
    put16(fixed, 2 * 4);
    for (int i = 0; i < 4; i++)
      put16(fixed, 'h1301 + i);
    put8(fixed, 1);
    put8(fixed, 0);

    // two padding extensions share what the name leaves of the size
    spare = size - 9 - fixed.size() - 2 - name.size() - 8;
    if (spare < 0)
      spare = 0;
    lead = place == 0 ? 0 : place == 2 ? spare : random_range(0, spare);
    repeat (lead)
      padding.push_back(0);
    append(extensions, extension('h0015, padding));
    padding = {};
    repeat (spare - lead)
      padding.push_back(0);
    if (place == 2) begin
      append(extensions, extension('h0017, padding));
      append(extensions, name);
    end else begin
      append(extensions, name);
      append(extensions, extension('h0017, padding));
    end

    put16(fixed, extensions.size());
    append(fixed, extensions);
    put8(handshake, 1);
    put24(handshake, fixed.size());
    append(handshake, fixed);
    put8(stream, 'h16);
    put16(stream, 'h0301);
    put16(stream, handshake.size());
    append(stream, handshake);
    placed_end = find_bytes(stream, builder.host) + name_bytes;
    return stream;
  endfunction

  // one hello of a single segment at a time, so its record header follows its last beat within 20 cycles
  task automatic name_latency_part(output longint worst);
    int lengths[4] = '{33, 64, 100, 255};
    worst = 0;
    foreach (lengths[n]) begin
      longint length_worst = 0;
      int late = 0;
      string first_late = "";
      for (int i = 0; i < 12; i++) begin
        logic [15:0] handle = source.new_handle(i % LANES);
        logic [31:0] first_sequence = random_word();
        int place = i % 3;
        byte_queue_t stream = placed_hello(lengths[n], place, random_range(400, 500));
        longint latency;
        source.push_open(handle, first_sequence);
        wait_sent(100);
        core_wait(12);
        source.push_piece(handle, first_sequence, stream, 0, stream.size());
        wait_sent(200);
        wait_records(500);
        if (!header_seen.exists(int'(handle))) begin
          bench_fail($sformatf("no record for the %0d-byte name of flow %04x", lengths[n], handle));
          continue;
        end
        latency = header_seen[int'(handle)] - 1 - last_accept_cycle;
        $display("name_rate: %0d-byte name, place %0d, ending at byte %0d of %0d, %0d cycles", lengths[n], place,
                 placed_end, stream.size(), latency);
        if (latency > length_worst)
          length_worst = latency;
        if (latency > 20) begin
          if (late == 0)
            first_late = $sformatf("place %0d, ending at byte %0d of %0d, %0d cycles", place, placed_end,
                                   stream.size(), latency);
          late++;
        end
        source.push_close(handle, first_sequence + 32'(stream.size()));
        drain(500);
        core_wait(12);
      end
      if (late > 0)
        bench_fail($sformatf("%0d of 12 hellos with a %0d-byte name over 20 cycles, worst %0d, first %s", late,
                             lengths[n], length_worst, first_late));
      if (length_worst > worst)
        worst = length_worst;
    end

    // names that end on the hello's last byte, held back by a stopped output until the pool runs out, so
    // that records sent ahead of their last word meet a short pool and a record queue that is full
    begin
      longint cuts_before = model.pool_cuts;
      bit may_cut = model.pool_may_cut;
      model.pool_may_cut = 1;
      ready_mode = READY_NEVER;
      for (int i = 0; i < 24; i++) begin
        int name_bytes = i % 4 == 0 ? random_range(33, 64) : random_range(65, 253);
        send_hello_flow(i % LANES, placed_hello(name_bytes, 2, random_range(300, 480)), 1460);
      end
      core_wait(3000);
      ready_mode = READY_ALWAYS;
      drain(20000);
      $display("name_rate: %0d of 24 names ending their hellos cut for lack of name words", model.pool_cuts - cuts_before);
      model.pool_may_cut = may_cut;
    end
  endtask

  // four in-order flows at a time into one lane, interleaved by segment, with seg_valid held high
  task automatic name_rate_part(int total, output int tenths);
    int lane = random_range(0, LANES - 1);
    workload_flow active[$];
    while (source.queue.size() < total || active.size() > 0) begin
      if (active.size() < 4 && source.queue.size() < total) begin
        workload_flow flow = new();
        hello_builder builder = new();
        int name_bytes = random_range(33, 255);
        builder.realistic(random_range(4 * name_bytes + 300, 4 * name_bytes + 500));
        builder.host = random_host(name_bytes);
        builder.with_ech = 0;
        flow.handle = source.new_handle(lane);
        flow.lane = lane;
        flow.first_sequence = random_word();
        flow.stream = builder.stream();
        flow.pieces = cut_random(flow.stream.size(), 32, 200);
        flow.next_piece = 0;
        source.push_open(flow.handle, flow.first_sequence);
        active.push_back(flow);
        continue;
      end
      begin
        int pick = random_range(0, active.size() - 1);
        workload_flow flow = active[pick];
        piece_t piece = flow.pieces[flow.next_piece];
        source.push_piece(flow.handle, flow.first_sequence, flow.stream, piece.offset, piece.length);
        flow.next_piece++;
        if (flow.next_piece == flow.pieces.size()) begin
          source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
          active.delete(pick);
        end
      end
    end
    measure_cycles = 0;
    measure_beats = 0;
    measuring = 1;
    wait_sent(total * 4);
    measuring = 0;
    tenths = measure_cycles == 0 ? 0 : int'(measure_beats * 10000 / measure_cycles);
    $display("name_rate: lane %0d, %0d beats in %0d cycles, %0d.%0d beats per 1000 cycles", lane, measure_beats,
             measure_cycles, tenths / 10, tenths % 10);
    wait_records(20000);
  endtask

  task automatic test_name_rate(inout longint worst);
    longint latency;
    int total = 2000;
    int rate_worst = 10000;
    section = "name_rate";
    ready_mode = READY_ALWAYS;
    name_latency_part(latency);
    $display("name_rate: worst latency %0d cycles for names of 33 to 255 bytes", latency);
    if (latency > worst)
      worst = latency;

    // rate over the draws of several seeds
    void'($value$plusargs("name_beats=%d", total));
    for (int draw = 0; draw < section_seeds; draw++) begin
      int tenths;
      section_seed(draw);
      name_rate_part(total, tenths);
      if (tenths < 10000)
        bench_fail($sformatf("seed %0d: %0d.%0d beats per 1000 cycles into one lane with long names, below 1000",
                             seed + draw, tenths / 10, tenths % 10));
      if (tenths < rate_worst)
        rate_worst = tenths;
    end
    section_seeds_done();
    $display("name_rate: worst %0d.%0d beats per 1000 cycles over %0d seeds with names of 33 to 255 bytes",
             rate_worst / 10, rate_worst % 10, section_seeds);
    $display("FIGURE long_name_beats_per_kcycle %0d", rate_worst / 10);
    core_wait(50);
    check_counters(CHECK_TOP | CHECK_FLOWS);
    section = "";
  endtask

  // builders for hellos whose bytes matter to the record
  function automatic hello_builder dense_builder(int size, int name_bytes);
    hello_builder builder = new();
    builder.host = random_host(name_bytes);
    builder.session_id_bytes = 32;
    builder.cipher_suites = 8;
    builder.empty_extensions = size / 4;
    return builder;
  endfunction

  function automatic void push_rest(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream, int from);
    if (from < stream.size())
      source.push_pieces(handle, first_sequence, stream, cut_random(stream.size() - from, 32, 300));
  endfunction

  task automatic send_in_order_from(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream, int from);
    piece_queue_t pieces = cut_random(stream.size() - from, 40, 300);
    foreach (pieces[i])
      source.push_piece(handle, first_sequence, stream, from + pieces[i].offset, pieces[i].length);
  endtask

  // counterexamples of the protocol models, at full size: S is one row below the sequence wrap, and the
  // hello is placed so that its host name starts name_shift bytes after S, with the bytes before S sent in order
  localparam logic [31:0] CASE_S = 32'hffff_ffe0;

  logic [15:0] case_handle;
  logic [31:0] case_first;
  byte_queue_t case_stream;
  byte_queue_t case_other;
  int case_prefix;

  task automatic case_open(int name_shift, int name_bytes, int empties_before, bit send_prefix);
    hello_builder builder = new();
    int name_at;
    builder.host = random_host(name_bytes);
    builder.session_id_bytes = 32;
    builder.cipher_suites = 8;
    builder.shuffle = 0;
    builder.with_grease = 0;
    builder.empty_before_name = empties_before;
    builder.empty_extensions = 40;
    case_stream = builder.stream();
    name_at = find_bytes(case_stream, builder.host);
    case_prefix = name_at - name_shift;
    case_first = CASE_S - 32'(case_prefix);
    case_other = case_stream;
    foreach (case_other[i])
      case_other[i] = case_other[i] ^ 8'h55;
    case_handle = source.new_handle(0);
    source.push_open(case_handle, case_first);
    if (send_prefix)
      source.push_pieces(case_handle, case_first, case_stream, cut(case_prefix, 256));
  endtask

  // one beat of the case at S + offset, from the hello (A) or from its complement (B)
  function automatic void case_beat(int offset, int length, bit other, int gap);
    source.push_piece(case_handle, case_first, other ? case_other : case_stream, case_prefix + offset, length);
    source.push_idle(gap);
  endfunction

  function automatic void case_close();
    source.push_close(case_handle, case_first + 32'(case_stream.size()));
  endfunction

  localparam int CASE_CHECKS = CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW;

  task automatic model_cases_reassembly();
    ready_mode = READY_ALWAYS;

    // M1, trim and merge in flight
    section = "case M1";
    for (int gap = 0; gap < 4; gap++) begin
      case_open(4, 44, 0, 1);
      case_beat(0, 16, 0, gap);
      case_beat(32, 32, 0, gap);
      case_beat(16, 32, 1, gap);
      case_close();
      drain(3000);
    end
    check_counters(CASE_CHECKS);

    // M3, in-order beat at the window limit while the drain is behind
    section = "case M3";
    for (int gap = 0; gap < 4; gap++) begin
      case_open(WINDOW_BYTES - 14, 40, 270 + (WINDOW_BYTES - 1024) / 4, 1);
      case_beat(16, 32, 0, gap);
      for (int k = 0; k < WINDOW_BYTES / 32 - 2; k++)
        case_beat(48 + 32 * k, 32, 0, gap);
      case_beat(WINDOW_BYTES - 16, 16, 0, gap);
      case_beat(0, 16, 0, gap);
      case_beat(WINDOW_BYTES, 32, 0, gap);
      case_close();
      drain(4000);
    end
    check_counters(CASE_CHECKS);

    // M6, drain flag race
    section = "case M6";
    for (int gap = 0; gap < 7; gap++) begin
      case_open(4, 40, 0, 1);
      case_beat(32, 16, 0, gap);
      case_beat(0, 32, 0, 0);
      case_close();
      drain(3000);
    end
    check_counters(CASE_CHECKS);
    section = "";
  endtask

  task automatic model_cases_contexts();
    ready_mode = READY_ALWAYS;

    // M2, close behind data in the merge
    section = "case M2";
    for (int gap = 0; gap < 4; gap++) begin
      case_open(4, 40, 0, 1);
      case_beat(16, 32, 0, gap);
      case_beat(0, 16, 0, gap);
      case_close();
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // M5, stale rows after reuse: B opens in the context A had, at the same sequence number, and holds only the
    // first 8 bytes of its 40-byte name, so a byte of A reaching it would complete the name
    section = "case M5";
    for (int gap = 0; gap < 4; gap++) begin
      case_open(8, 40, 0, 0);
      case_beat(16, 32, 0, gap);
      case_close();
      drain(3000);
      core_wait(50);
      case_handle = source.new_handle(0);
      source.push_open(case_handle, case_first);
      source.push_pieces(case_handle, case_first, case_stream, cut(case_prefix, 256));
      case_beat(0, 16, 0, gap);
      case_close();
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // M4, an open while a context finishes, then an open with every context held
    section = "case M4";
    begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      longint refused = model.counters[0].no_context;
      ready_mode = READY_NEVER;
      for (int i = 0; i < CONTEXTS; i++) begin
        handles[i] = source.new_handle(0);
        sequences[i] = random_word();
        streams[i] = realistic_hello(400, 1);
        source.push_open(handles[i], sequences[i]);
        source.push_piece(handles[i], sequences[i], streams[i], 0, 40);
      end
      source.push_close(handles[0], sequences[0] + 32'(40));
      handles[0] = source.new_handle(0);
      sequences[0] = random_word();
      source.push_open(handles[0], sequences[0]);
      source.push_piece(handles[0], sequences[0], streams[0], 0, 40);
      wait_sent(2000);
      core_wait(300);
      ready_mode = READY_ALWAYS;
      wait_records(2000);
      if (model.counters[0].no_context != refused)
        bench_fail("reference refused an open while a context finished");
      source.push_flow(source.new_handle(0), random_word(), streams[1], cut(streams[1].size(), 1460), 1);
      drain(2000);
      if (model.counters[0].no_context != refused + 1)
        bench_fail("reference did not refuse an open with every context held");
      for (int i = 0; i < CONTEXTS; i++) begin
        source.push_piece(handles[i], sequences[i], streams[i], 40, streams[i].size() - 40);
        source.push_close(handles[i], sequences[i] + 32'(streams[i].size()));
      end
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    section = "";
  endtask

  // M2 with the shortest timeout and no close, so that it can fire while the last beat is in the merge;
  // the timeout may fall between any two beats, so every such ending is accepted, and counters are not read after it
  task automatic model_case_timeout();
    section = "case M2 timeout";
    reg_write(REG_IDLE_TIMEOUT, 1);
    core_wait(80);
    model.track_timeouts = 1;
    for (int gap = 0; gap < 4; gap++) begin
      case_open(4, 40, 0, 1);
      case_beat(16, 32, 0, gap);
      case_beat(0, 16, 0, gap);
      wait_sent(500);
      core_wait(300);
      model.expire(core_cycle, 200);
      wait_records(1000);
    end
    model.track_timeouts = 0;
    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    section = "";
  endtask

  // records of one lane leave in the order their walker committed them
  function automatic void expect_order(logic [15:0] handles[$]);
    for (int i = 0; i < handles.size(); i++) begin
      if (!header_seen.exists(int'(handles[i])))
        bench_fail($sformatf("%s: no record header for flow %0d (handle %04x)", section, i, handles[i]));
      else if (i > 0 && header_seen.exists(int'(handles[i - 1])) &&
               header_seen[int'(handles[i])] <= header_seen[int'(handles[i - 1])])
        bench_fail($sformatf("%s: record of flow %0d (handle %04x) left ahead of flow %0d", section, i, handles[i],
                             i - 1));
    end
  endfunction

  // M7, result buffer full: the other lanes' records fill the record queue, so that a record at the head of
  // lane 0's result buffer cannot be granted, and five flows with 40-byte names fill the buffer behind it. The
  // second and fourth hellos end 9 to 31 bytes into their last beat, inside the name, so that a record can go
  // ahead of its last word. A sixth flow sent one beat a segment must then stop the segment stream.
  task automatic model_case_full_buffer();
    logic [15:0] handles[$];
    logic [31:0] records_before;
    logic [31:0] records_held;
    logic [31:0] records_later;
    longint taken;
    int low = 0;
    section = "case M7";
    ready_mode = READY_NEVER;
    for (int i = 0; i < 9; i++) begin
      hello_builder builder = new();
      builder.realistic(300);
      builder.host = random_host(random_range(4, 30));
      send_hello_flow(1 + i % (LANES - 1), builder.stream(), 1460);
    end
    wait_sent(3000);
    core_wait(100);
    reg_read(lane_register(0, LREG_RECORDS), records_before);

    for (int i = 0; i < 5; i++) begin
      byte_queue_t stream = i % 2 == 1 ? placed_hello(40, 2, 9 * ROW_BYTES + random_range(9, 31))
                                       : placed_hello(40, 0, random_range(300, 400));
      logic [15:0] handle = source.new_handle(0);
      source.push_flow(handle, random_word() & ~32'(ROW_BYTES - 1), stream, cut(stream.size(), 1460), 1);
      handles.push_back(handle);
    end
    wait_sent(3000);
    core_wait(200);

    // the stopped lane backs up to seg_ready
    begin
      byte_queue_t stream = realistic_hello(1200, 1);
      logic [15:0] handle = source.new_handle(0);
      source.push_flow(handle, random_word(), stream, cut(stream.size(), BEAT_BYTES), 1);
      handles.push_back(handle);
    end
    taken = beats_accepted;
    for (int waited = 0; waited < 1000 && low < 200; waited++) begin
      @(posedge core_clk);
      low = (presenting && seg_ready !== 1'b1) ? low + 1 : 0;
    end
    taken = beats_accepted - taken;
    reg_read(lane_register(0, LREG_RECORDS), records_held);
    core_wait(100);
    reg_read(lane_register(0, LREG_RECORDS), records_later);
    if (low < 200)
      bench_fail($sformatf("%s: the segment stream did not stop behind lane 0, %0d beats taken", section, taken));
    else if (records_later != records_held)
      bench_fail($sformatf("%s: lane 0 committed %0d records while stopped", section, records_later - records_held));
    else
      $display("case M7: lane 0 stopped after %0d records, the segment stream after %0d beats of the sixth flow",
               records_held - records_before, taken);

    ready_mode = READY_ALWAYS;
    drain(5000);
    expect_order(handles);
    check_counters(CHECK_TOP | CHECK_FLOWS | CHECK_CONFLICTS);
    section = "";
  endtask

  // M8, record before reuse: M4 with a 20-byte name for the first flow and another for the ninth. Records of
  // the other lanes with 100-byte names hold the store's reader, so the first record's name stays in its
  // context's own store word while the record waits in the record queue, and the ninth open must wait for it.
  task automatic model_case_reuse();
    logic [15:0] handles[CONTEXTS];
    logic [31:0] sequences[CONTEXTS];
    byte_queue_t streams[CONTEXTS];
    logic [15:0] order[$];
    logic [31:0] opens_before;
    logic [31:0] opens_held;
    section = "case M8";
    ready_mode = READY_ALWAYS;
    drain(3000);
    if (model.open_flows(0) != 0)
      bench_fail($sformatf("%s: lane 0 holds %0d flows before the case", section, model.open_flows(0)));
    reg_read(lane_register(0, LREG_OPENS), opens_before);

    ready_mode = READY_NEVER;
    for (int l = 1; l < LANES; l++) begin
      hello_builder builder = new();
      builder.realistic(400);
      builder.with_ech = 0;
      builder.host = random_host(100);
      send_hello_flow(l, builder.stream(), 1460);
    end
    wait_sent(2000);
    core_wait(100);

    // the first flow's hello is whole and the others stop before their names
    for (int c = 0; c < CONTEXTS; c++) begin
      hello_builder builder = new();
      builder.realistic(400);
      builder.with_ech = 0;
      builder.host = random_host(20);
      handles[c] = source.new_handle(0);
      sequences[c] = random_word();
      streams[c] = builder.stream();
      source.push_open(handles[c], sequences[c]);
      source.push_piece(handles[c], sequences[c], streams[c], 0, c == 0 ? streams[c].size() : 40);
    end
    source.push_close(handles[0], sequences[0] + 32'(streams[0].size()));
    order.push_back(handles[0]);

    // ninth flow
    begin
      hello_builder builder = new();
      byte_queue_t stream;
      logic [15:0] handle = source.new_handle(0);
      builder.realistic(400);
      builder.with_ech = 0;
      builder.host = random_host(20);
      stream = builder.stream();
      source.push_flow(handle, random_word(), stream, cut(stream.size(), 1460), 1);
      order.push_back(handle);
    end
    wait_sent(2000);
    core_wait(300);
    reg_read(lane_register(0, LREG_OPENS), opens_held);
    if (opens_held - opens_before != CONTEXTS)
      bench_fail($sformatf("%s: %0d opens got a context while the first record waited, expected %0d", section,
                           opens_held - opens_before, CONTEXTS));

    ready_mode = READY_ALWAYS;
    wait_records(3000);
    for (int c = 1; c < CONTEXTS; c++) begin
      source.push_piece(handles[c], sequences[c], streams[c], 40, streams[c].size() - 40);
      source.push_close(handles[c], sequences[c] + 32'(streams[c].size()));
    end
    drain(3000);
    expect_order(order);
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    section = "";
  endtask

  // lane 0 counters that the cases M9 to M12 make exact, compared as changes since their last reading
  longint case_read[4];
  longint case_model[4];

  task automatic case_counters(bit check);
    logic [5:0] words[4] = '{LREG_UNKNOWN_DROPS, LREG_NO_CONTEXT, LREG_CONFLICTS, LREG_OPENS};
    string labels[4] = '{"UNKNOWN_DROPS", "NO_CONTEXT", "CONFLICTS", "OPENS"};
    longint values[4];
    values = '{model.counters[0].unknown, model.counters[0].no_context, model.counters[0].conflicts,
               model.counters[0].opens};
    foreach (words[i]) begin
      logic [31:0] data;
      reg_read(lane_register(0, words[i]), data);
      if (check && longint'(data) - case_read[i] != values[i] - case_model[i])
        bench_fail($sformatf("%s: lane 0 %s rose by %0d, expected %0d", section, labels[i],
                             longint'(data) - case_read[i], values[i] - case_model[i]));
      case_read[i] = longint'(data);
      case_model[i] = values[i];
    end
  endtask

  task automatic lane_zero_idle();
    ready_mode = READY_ALWAYS;
    drain(3000);
    if (model.open_flows(0) != 0)
      bench_fail($sformatf("%s: lane 0 holds %0d flows before the case", section, model.open_flows(0)));
  endtask

  // M9, beat behind the waiting open: M4 with the ninth flow's close right behind its open and the last beat
  // of the second hello between them. That beat passes the waiting open, so the second record is committed
  // while the open waits, and the close holds back every later beat until the segment stream stops.
  task automatic model_case_held_flow();
    logic [15:0] handles[CONTEXTS];
    logic [31:0] sequences[CONTEXTS];
    byte_queue_t streams[CONTEXTS];
    logic [15:0] order[$];
    logic [15:0] ninth;
    logic [31:0] ninth_sequence;
    logic [31:0] records_before;
    logic [31:0] records_held;
    logic [31:0] opens_held;
    int low = 0;
    section = "case M9";
    lane_zero_idle();
    case_counters(0);
    reg_read(lane_register(0, LREG_RECORDS), records_before);

    ready_mode = READY_NEVER;
    for (int c = 0; c < CONTEXTS; c++) begin
      handles[c] = source.new_handle(0);
      sequences[c] = random_word();
      streams[c] = c == 1 ? placed_hello(20, 2, 300) : realistic_hello(400, 1);
      source.push_open(handles[c], sequences[c]);
      source.push_piece(handles[c], sequences[c], streams[c], 0, c == 1 ? streams[c].size() - 24 : 40);
    end
    source.push_close(handles[0], sequences[0] + 32'(40));
    ninth = source.new_handle(0);
    ninth_sequence = random_word();
    source.push_open(ninth, ninth_sequence);
    source.push_piece(handles[1], sequences[1], streams[1], streams[1].size() - 24, 24);
    source.push_close(ninth, ninth_sequence);
    order = '{handles[0], handles[1], ninth};
    for (int c = 2; c < CONTEXTS; c++) begin
      source.push_piece(handles[c], sequences[c], streams[c], 40, 32);
      source.push_piece(handles[c], sequences[c], streams[c], 72, 32);
      source.push_close(handles[c], sequences[c] + 32'(104));
      order.push_back(handles[c]);
    end
    source.push_close(handles[1], sequences[1] + 32'(streams[1].size()));

    // the close of the waiting flow stops the lane, and the top's buffer for it fills
    for (int waited = 0; waited < 1000 && low < 100; waited++) begin
      @(posedge core_clk);
      low = (presenting && seg_ready !== 1'b1) ? low + 1 : 0;
    end
    reg_read(lane_register(0, LREG_RECORDS), records_held);
    reg_read(lane_register(0, LREG_OPENS), opens_held);
    if (low < 100)
      bench_fail($sformatf("%s: the segment stream did not stop behind the waiting flow's close", section));
    if (records_held - records_before != 2)
      bench_fail($sformatf("%s: lane 0 committed %0d records while the open waited, expected 2", section,
                           records_held - records_before));
    if (longint'(opens_held) - case_read[3] != CONTEXTS)
      bench_fail($sformatf("%s: %0d opens got a context while the first record waited, expected %0d", section,
                           longint'(opens_held) - case_read[3], CONTEXTS));

    ready_mode = READY_ALWAYS;
    drain(3000);
    expect_order(order);
    case_counters(1);
    section = "";
  endtask

  // M10, close on the last entry: two rows of a closing flow held in the window, with the close right
  // behind the beat that makes them contiguous; the four gaps are sent back to back on four contexts
  task automatic last_entry_beats(int gap);
    case_open(4, 44, 0, 1);
    case_beat(32, 32, 0, gap);
    case_beat(16, 32, 1, gap);
    case_beat(0, 16, 0, gap);
  endtask

  task automatic model_case_last_entry();
    section = "case M10";
    lane_zero_idle();
    for (int gap = 0; gap < 4; gap++) begin
      last_entry_beats(gap);
      case_close();
    end
    drain(3000);
    case_counters(1);
    section = "";
  endtask

  // M11, in-order beats while a context closes. X's stream becomes contiguous at once, 544 bytes from S with
  // its name near the end, and then closes, while Y sends the first 256 bytes of its hello in order, with its
  // name among them, in eight beats. In
  // the third part the in-order beats are X's own, from S + 544 with its name in the last of them, and its
  // close follows the last beat.
  task automatic divert_contiguous(int name_shift, int empties);
    case_open(name_shift, 40, empties, 1);
    if (case_prefix < 0)
      bench_fail($sformatf("%s: the name lies %0d bytes short of its place", section, -case_prefix));
    for (int k = 0; k < 16; k++)
      case_beat(32 + 32 * k, 32, 0, 0);
  endtask

  function automatic void divert_in_order(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream,
                                          int from, int gap);
    for (int k = 0; k < 8; k++) begin
      source.push_piece(handle, first_sequence, stream, from + 32 * k, 32);
      source.push_idle(gap);
    end
  endfunction

  task automatic divert_other(int gap, bit close);
    byte_queue_t other = placed_hello(40, 0, 400);
    logic [15:0] handle = source.new_handle(0);
    logic [31:0] first_sequence = random_word();
    source.push_open(handle, first_sequence);
    divert_contiguous(480, 130);
    case_beat(0, 32, 0, 0);
    if (close)
      case_close();
    divert_in_order(handle, first_sequence, other, 0, gap);
    push_rest(handle, first_sequence, other, 256);
    if (close)
      source.push_close(handle, first_sequence + 32'(other.size()));
  endtask

  task automatic model_case_divert();
    section = "case M11";
    lane_zero_idle();
    for (int gap = 0; gap < 4; gap++)
      divert_other(gap, 1);
    drain(3000);
    case_counters(1);

    section = "case M11 own beats";
    for (int gap = 0; gap < 4; gap++) begin
      divert_contiguous(760, 200);
      case_beat(0, 32, 0, 40);
      divert_in_order(case_handle, case_first, case_stream, case_prefix + 544, gap);
      case_close();
    end
    drain(3000);
    case_counters(1);
    section = "";
  endtask

  // M10 and M11 with the shortest timeout in place of the closes, on eight flows at once; a timeout may fall
  // between any two beats, so every such ending is accepted, and counters are not read after it
  task automatic model_cases_timeout_ends();
    section = "case M10 and M11 timeouts";
    lane_zero_idle();
    reg_write(REG_IDLE_TIMEOUT, 1);
    model.track_timeouts = 1;
    for (int gap = 0; gap < 4; gap++)
      last_entry_beats(gap);
    for (int gap = 0; gap < 2; gap++)
      divert_other(gap, 0);
    wait_sent(500);
    core_wait(160);
    model.expire(core_cycle, 150);
    wait_records(1000);
    model.track_timeouts = 0;
    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    section = "";
  endtask

  // M12, release in the cycle of the last event: M8 with every flow of lane 0 timing out, the first after its
  // whole hello, so that its close passes the walker while its record waits. The ninth open waits in the
  // holding register and may take the first context only when that record has left.
  task automatic model_case_release();
    logic [15:0] handles[CONTEXTS];
    logic [31:0] sequences[CONTEXTS];
    byte_queue_t streams[CONTEXTS];
    logic [15:0] order[$];
    logic [31:0] opens_before;
    logic [31:0] opens_held;
    longint refused;
    section = "case M12";
    lane_zero_idle();
    refused = model.counters[0].no_context;
    reg_read(lane_register(0, LREG_OPENS), opens_before);

    ready_mode = READY_NEVER;
    for (int l = 1; l < LANES; l++) begin
      hello_builder builder = new();
      builder.realistic(400);
      builder.with_ech = 0;
      builder.host = random_host(100);
      send_hello_flow(l, builder.stream(), 1460);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      hello_builder builder = new();
      builder.realistic(400);
      builder.with_ech = 0;
      builder.host = random_host(20);
      handles[c] = source.new_handle(0);
      sequences[c] = random_word();
      streams[c] = builder.stream();
      source.push_open(handles[c], sequences[c]);
      source.push_piece(handles[c], sequences[c], streams[c], 0, c == 0 ? streams[c].size() : 40);
      order.push_back(handles[c]);
    end
    wait_sent(2000);

    // every flow of lane 0 times out before the ninth open arrives
    reg_write(REG_IDLE_TIMEOUT, 1);
    core_wait(160);
    model.expire(core_cycle, 150);
    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    begin
      hello_builder builder = new();
      byte_queue_t stream;
      logic [15:0] handle = source.new_handle(0);
      builder.realistic(400);
      builder.with_ech = 0;
      builder.host = random_host(20);
      stream = builder.stream();
      source.push_flow(handle, random_word(), stream, cut(stream.size(), 1460), 1);
      order.push_back(handle);
    end
    wait_sent(2000);
    core_wait(100);
    reg_read(lane_register(0, LREG_OPENS), opens_held);
    if (opens_held - opens_before != CONTEXTS)
      bench_fail($sformatf("%s: %0d opens got a context while the first record waited, expected %0d", section,
                           opens_held - opens_before, CONTEXTS));

    ready_mode = READY_ALWAYS;
    drain(3000);
    expect_order(order);
    if (model.counters[0].no_context != refused)
      bench_fail($sformatf("%s: the reference refused %0d opens", section, model.counters[0].no_context - refused));
    section = "";
  endtask

  // reordering, overlaps and retransmissions
  task automatic test_reorder();
    int lane = random_range(0, LANES - 1);
    ready_mode = READY_ALWAYS;

    // line-rate unaligned reordering into one lane
    section = "line-rate reordering";
    begin
      workload_flow active[$];
      int flows_left = 24;
      longint stalls_before;
      while (flows_left > 0 || active.size() > 0) begin
        if (flows_left > 0 && active.size() < 4 && (active.size() == 0 || random_chance(30))) begin
          workload_flow flow = new();
          hello_builder builder = dense_builder(random_range(300, 460), random_range(6, 30));
          flow.handle = source.new_handle(lane);
          flow.lane = lane;
          flow.first_sequence = random_word();
          flow.stream = builder.stream();
          flow.pieces = cut_random(flow.stream.size(), 20, 150);
          flow.pieces = shuffled(flow.pieces);
          flow.next_piece = 0;
          source.push_open(flow.handle, flow.first_sequence);
          active.push_back(flow);
          flows_left--;
        end else begin
          int pick = random_range(0, active.size() - 1);
          workload_flow flow = active[pick];
          source.push_piece(flow.handle, flow.first_sequence, flow.stream, flow.pieces[flow.next_piece].offset,
                     flow.pieces[flow.next_piece].length);
          flow.next_piece++;
          if (flow.next_piece == flow.pieces.size()) begin
            source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
            active.delete(pick);
          end
        end
      end
      $display("reorder: %0d beats of unaligned segments into lane %0d", source.queue.size(), lane);
      stalls_before = stall_cycles;
      wait_sent(20000);
      if (stall_cycles != stalls_before)
        bench_fail($sformatf("reordering into one lane stalled the input for %0d cycles", stall_cycles - stalls_before));
      wait_records(5000);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    end

    // identical and differing retransmissions of held segments
    section = "retransmissions";
    begin
      hello_builder builder = dense_builder(400, 40);
      byte_queue_t stream;
      byte_queue_t changed;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      int name_at;
      int gap = 64;
      stream = builder.stream();
      name_at = find_bytes(stream, builder.host);
      if (trace)
        $display("retransmissions: handle %04x name at %0d", handle, name_at);
      changed = stream;
      changed[name_at + 3] = changed[name_at + 3] ^ 8'h20;
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, gap);
      source.push_piece(handle, first_sequence, stream, name_at - 10, 20);
      source.push_piece(handle, first_sequence, stream, name_at - 10, 20);
      source.push_piece(handle, first_sequence, changed, name_at - 10, 20);
      source.push_piece(handle, first_sequence, stream, name_at + 10, 30);
      source.push_piece(handle, first_sequence, changed, name_at - 20, 100);
      source.push_piece(handle, first_sequence, stream, gap, name_at - 20 - gap);
      send_in_order_from(handle, first_sequence, stream, name_at + 80);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    end

    // a gap-filling beat that differs from held bytes, and a beat in the shadow of the previous merge,
    // each followed by more than a lap of the window
    section = "merge shadow";
    for (int variant = 0; variant < 3; variant++) begin
      hello_builder builder = dense_builder(WINDOW_BYTES + 296, 48);
      byte_queue_t stream;
      byte_queue_t changed;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      int name_at;
      int start;
      builder.shuffle = 0;
      stream = builder.stream();
      name_at = find_bytes(stream, builder.host);
      start = name_at - 16;
      changed = stream;
      for (int i = 0; i < 16; i++)
        changed[name_at + i] = changed[name_at + i] ^ 8'h01;
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, start);
      if (variant == 0) begin
        source.push_piece(handle, first_sequence, stream, start + 16, 32);
        source.push_piece(handle, first_sequence, changed, start, 32);
      end else begin
        source.push_piece(handle, first_sequence, stream, start + 16, 16);
        source.push_piece(handle, first_sequence, variant == 1 ? stream : changed, start, 32);
      end
      send_in_order_from(handle, first_sequence, stream, variant == 0 ? start + 48 : start + 32);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    end

    // a three-segment hello cut at 536 bytes, out of order
    section = "536-byte segments";
    for (int variant = 0; variant < 2; variant++) begin
      hello_builder builder = dense_builder(1300, 20);
      byte_queue_t stream;
      piece_queue_t pieces;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      builder.shuffle = 0;
      stream = builder.stream();
      pieces = cut(stream.size(), 536);
      if (pieces.size() != 3)
        bench_fail($sformatf("536-byte hello has %0d segments", pieces.size()));
      source.push_open(handle, first_sequence);
      if (variant == 0) begin
        source.push_piece(handle, first_sequence, stream, pieces[1].offset, pieces[1].length);
        source.push_piece(handle, first_sequence, stream, pieces[2].offset, pieces[2].length);
        source.push_piece(handle, first_sequence, stream, pieces[0].offset, pieces[0].length);
      end else begin
        source.push_piece(handle, first_sequence, stream, pieces[2].offset, pieces[2].length);
        source.push_piece(handle, first_sequence, stream, pieces[0].offset, pieces[0].length);
        source.push_piece(handle, first_sequence, stream, pieces[1].offset, pieces[1].length);
      end
      wait_sent(2000);
      core_wait(200);
      source.push_piece(handle, first_sequence, stream, pieces[1].offset, pieces[1].length);
      source.push_piece(handle, first_sequence, stream, pieces[2].offset, pieces[2].length);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    end

    // across the sequence wrap, out of order and in order
    section = "sequence wrap";
    for (int variant = 0; variant < 4; variant++) begin
      hello_builder builder = dense_builder(420, random_range(8, 40));
      byte_queue_t stream = builder.stream();
      logic [15:0] handle = source.new_handle(variant < 2 ? lane : -1);
      logic [31:0] first_sequence = 32'hffff_ffff - 32'(random_range(0, stream.size()));
      piece_queue_t pieces = cut_random(stream.size(), 20, 120);
      if (variant % 2 == 0)
        pieces = shuffled(pieces);
      source.push_flow(handle, first_sequence, stream, pieces, 1);
    end
    drain(5000);
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    // bytes beyond the window are dropped and counted; the held beat covers the last row of the flow's
    // share in both banks (row 15 of 16 with 8 contexts) and runs 300 bytes past it
    section = "beyond the window";
    begin
      hello_builder builder = dense_builder(WINDOW_BYTES + 400, 30);
      byte_queue_t stream;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      longint beyond_before = model.counters[lane].beyond;
      builder.shuffle = 0;
      stream = builder.stream();
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, WINDOW_BYTES - 52, 352);
      wait_sent(500);
      core_wait(100);

      // the gap up to the held bytes, then after their drain the dropped bytes, so that no byte is sent
      // twice and BYTES_BELOW stays exact
      source.push_pieces(handle, first_sequence, stream, cut(WINDOW_BYTES - 52, 500));
      source.push_idle(50);
      source.push_piece(handle, first_sequence, stream, WINDOW_BYTES, stream.size() - WINDOW_BYTES);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
      if (model.counters[lane].beyond != beyond_before + 300)
        bench_fail($sformatf("reference dropped %0d bytes beyond the window, expected 300",
                             model.counters[lane].beyond - beyond_before));
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    end

    // contiguous data behind a long drain is not dropped
    section = "behind a long drain";
    for (int variant = 0; variant < 2; variant++) begin
      hello_builder builder = dense_builder(1300, 30);
      byte_queue_t stream;
      piece_queue_t held;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      int held_from = variant == 0 ? 32 : 40;
      builder.shuffle = 0;
      stream = builder.stream();
      source.push_open(handle, first_sequence);
      held = cut_random(1000 - held_from, 40, 200);
      held = shuffled(held);
      foreach (held[i])
        source.push_piece(handle, first_sequence, stream, held_from + held[i].offset, held[i].length);
      source.push_piece(handle, first_sequence, stream, 0, held_from + 8 * variant);
      source.push_piece(handle, first_sequence, stream, 1000, stream.size() - 1000);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    // held data behind a gap whose in-order filler ends on a row boundary, then a close right behind the
    // filler, or a pause first, or a pause after a beat beyond the window
    section = "filler on a row boundary";
    for (int variant = 0; variant < 12; variant++) begin
      hello_builder builder = dense_builder(400, 30);
      byte_queue_t stream;
      piece_queue_t held;
      logic [15:0] handle = source.new_handle(lane);
      int alignment = 8 * (variant % 4);
      int mode = variant / 4;
      logic [31:0] first_sequence = (random_word() & ~32'h1f) + 32'(alignment);
      int boundary = 64 - alignment;
      builder.shuffle = 0;
      stream = builder.stream();
      source.push_open(handle, first_sequence);
      held = cut_random(stream.size() - boundary, 40, 200);
      held = shuffled(held);
      foreach (held[i])
        source.push_piece(handle, first_sequence, stream, boundary + held[i].offset, held[i].length);
      if (mode == 2)
        source.push_piece(handle, first_sequence, stream, 1000, 100);
      source.push_piece(handle, first_sequence, stream, 0, boundary);
      if (mode != 0) begin
        wait_sent(1000);
        core_wait(300);
      end
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    // beats more than 4 KB above and below the next expected byte, around an in-order flow
    section = "far from the window";
    begin
      byte_queue_t stream = dense_builder(600, 24).stream();
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      int offsets[4] = '{20000, -20000, 5000, -4200};
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, 100);
      foreach (offsets[i])
        source.push_raw(source.side_word(handle, first_sequence + 32'(100 + offsets[i]), 20 + i, 1, 1, 0, 0),
                        source.noise_data());
      source.push_piece(handle, first_sequence, stream, 100, stream.size() - 100);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    end

    // a head row that is held from the next expected byte to its end, but never from its start
    section = "partial head row";
    for (int variant = 0; variant < 3; variant++) begin
      hello_builder builder = dense_builder(420, 24);
      byte_queue_t stream = builder.stream();
      logic [15:0] handle = source.new_handle(lane);
      int alignment = 8 + 8 * variant;
      logic [31:0] first_sequence = (random_word() & ~32'h1f) + 32'(alignment);
      int split = (32 - alignment) / 2;
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, split, 96 - split);
      source.push_piece(handle, first_sequence, stream, 0, split);
      send_in_order_from(handle, first_sequence, stream, 96);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    // short unaligned pieces keep the merge busy while the drain delivers a long held run
    section = "merge busy behind a long drain";
    for (int variant = 0; variant < 2; variant++) begin
      hello_builder builder = dense_builder(1300, 30);
      byte_queue_t stream;
      piece_queue_t pieces;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      int held_from = 32 + 8 * variant;
      builder.shuffle = 0;
      stream = builder.stream();
      source.push_open(handle, first_sequence);
      pieces = shuffled(cut_random(1000 - held_from, 40, 200));
      foreach (pieces[i])
        source.push_piece(handle, first_sequence, stream, held_from + pieces[i].offset, pieces[i].length);
      source.push_piece(handle, first_sequence, stream, 0, held_from);
      pieces = shuffled(cut_random(stream.size() - 1000, 20, 40));
      foreach (pieces[i])
        source.push_piece(handle, first_sequence, stream, 1000 + pieces[i].offset, pieces[i].length);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    model_cases_reassembly();
    section = "";
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    test_stream_rate();
    close_order();
    close_order_pairs();
    close_pair_back_to_back();
    short_flow_rate();
  endtask

  // Closing contexts are drained oldest close first. On every lane two long held flows take the drain's
  // current and next places, then each other context gets its first row and closes, so that its records
  // leave in close order. The opens take the contexts in turn, and the rounds move the long flows and
  // reverse the close order.
  task automatic close_order();
    section = "close order";
    ready_mode = READY_ALWAYS;
    for (int round = 0; round < CONTEXTS; round++) begin
      logic [15:0] handles[LANES][CONTEXTS];
      logic [31:0] firsts[LANES][CONTEXTS];
      byte_queue_t streams[LANES][CONTEXTS];
      logic [15:0] expected[LANES][$];
      int long_at = 2 * (round / 2) < CONTEXTS - 1 ? 2 * (round / 2) : CONTEXTS - 2;

      // opens and held bytes past the first row
      for (int lane = 0; lane < LANES; lane++)
        for (int c = 0; c < CONTEXTS; c++) begin
          bit long_flow = c == long_at || c == long_at + 1;
          streams[lane][c] = realistic_hello(long_flow ? WINDOW_BYTES - 80 : 160, 1);
          handles[lane][c] = source.new_handle(lane);
          firsts[lane][c] = random_word() & ~32'(ROW_BYTES - 1);
          source.push_open(handles[lane][c], firsts[lane][c]);
          source.push_piece(handles[lane][c], firsts[lane][c], streams[lane][c], ROW_BYTES,
                            streams[lane][c].size() - ROW_BYTES);
        end

      // first rows and closes, lane by lane
      for (int lane = 0; lane < LANES; lane++) begin
        int order[$];
        for (int c = 0; c < CONTEXTS; c++)
          if (c != long_at && c != long_at + 1)
            order.push_back(c);
        if (round % 2 == 1)
          order.reverse();
        order.push_front(long_at + 1);
        order.push_front(long_at);
        foreach (order[k]) begin
          int c = order[k];
          source.push_piece(handles[lane][c], firsts[lane][c], streams[lane][c], 0, ROW_BYTES);
          source.push_close(handles[lane][c], firsts[lane][c] + 32'(streams[lane][c].size()));
          expected[lane].push_back(handles[lane][c]);
        end
      end
      drain(4000);
      for (int lane = 0; lane < LANES; lane++)
        expect_order(expected[lane]);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    section = "";
  endtask

  // Every ordered pair of lane 0's contexts closes with both waiting for the drain's pick. A long flow holds
  // the drain's current place and two flows with one held row its next and load places, so that every
  // closing context is compared when the oldest is picked. Each round moves the three and reverses the
  // close order, and eight rounds cover every pair of eight contexts.
  task automatic close_order_pairs();
    section = "close order of every pair";
    ready_mode = READY_ALWAYS;
    for (int round = 0; round < (CONTEXTS < 8 ? 2 * CONTEXTS : 8); round++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] firsts[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      logic [15:0] expected[$];
      int closers[$];
      for (int k = 3; k < CONTEXTS; k++)
        closers.push_back((round + k) % CONTEXTS);
      if (round % 2 == 1)
        closers.reverse();

      // opens in context order, 10 held rows of the long flow and one of every other
      for (int c = 0; c < CONTEXTS; c++) begin
        streams[c] = realistic_hello(400, 1);
        handles[c] = source.new_handle(0);
        firsts[c] = random_word() & ~32'(ROW_BYTES - 1);
        source.push_open(handles[c], firsts[c]);
        source.push_piece(handles[c], firsts[c], streams[c], ROW_BYTES, (c == round % CONTEXTS ? 10 : 1) * ROW_BYTES);
      end
      wait_sent(200);
      core_wait(8);

      // first rows of the three, then a first row and a close for each other context, then the three
      // close behind them
      for (int k = 0; k < 3; k++) begin
        int c = (round + k) % CONTEXTS;
        source.push_piece(handles[c], firsts[c], streams[c], 0, ROW_BYTES);
      end
      source.push_idle(2);
      foreach (closers[k]) begin
        int c = closers[k];
        source.push_piece(handles[c], firsts[c], streams[c], 0, ROW_BYTES);
        source.push_close(handles[c], firsts[c] + 32'(2 * ROW_BYTES));
        expected.push_back(handles[c]);
      end
      for (int k = 0; k < 3; k++) begin
        int c = (round + k) % CONTEXTS;
        source.push_close(handles[c], firsts[c] + 32'(streams[c].size()));
      end
      drain(400);
      expect_order(expected);
    end
    section = "";
  endtask

  // Contexts 2 and 1 of lane 0 close in consecutive cycles, in that order, while a long flow and two flows
  // of one held row hold the drain's current, next and load places, and an open flow whose held rows end its
  // ClientHello waits for the drain beside them. The closes move over the five cycles before the long flow
  // leaves its place, so that the drain's pick meets both closing contexts in each cycle after the closes.
  // Closing contexts are picked ahead of open ones, so the open flow's record must leave after both of theirs.
  task automatic close_pair_back_to_back();
    section = "close pair back to back";
    ready_mode = READY_ALWAYS;
    for (int delay = 5; delay < 10; delay++) begin
      logic [15:0] handles[6];
      logic [31:0] firsts[6];
      byte_queue_t streams[6];
      int sent[6];
      int first_rows[6] = '{0, 3, 4, 2, 1, 5};

      // contexts 0 to 5 in open order: the long flow, the later and the earlier closer, the two flows of
      // one held row and the open flow
      for (int f = 0; f < 6; f++) begin
        streams[f] = realistic_hello(f == 5 ? 160 : 400, 1);
        sent[f] = f == 0 ? 11 * ROW_BYTES : f == 5 ? streams[f].size() : 2 * ROW_BYTES;
        handles[f] = source.new_handle(0);
        firsts[f] = random_word() & ~32'(ROW_BYTES - 1);
        source.push_open(handles[f], firsts[f]);
        source.push_piece(handles[f], firsts[f], streams[f], ROW_BYTES, sent[f] - ROW_BYTES);
      end
      wait_sent(200);
      core_wait(8);

      // first rows, the place holders first, then the two closes back to back
      foreach (first_rows[k])
        source.push_piece(handles[first_rows[k]], firsts[first_rows[k]], streams[first_rows[k]], 0, ROW_BYTES);
      source.push_idle(delay);
      source.push_close(handles[2], firsts[2] + 32'(sent[2]));
      source.push_close(handles[1], firsts[1] + 32'(sent[1]));
      wait_sent(100);
      core_wait(40);
      foreach (first_rows[k])
        if (first_rows[k] != 1 && first_rows[k] != 2)
          source.push_close(handles[first_rows[k]], firsts[first_rows[k]] + 32'(sent[first_rows[k]]));
      drain(400);

      for (int c = 1; c < 3; c++)
        if (!header_seen.exists(int'(handles[c])) || !header_seen.exists(int'(handles[5])))
          bench_fail($sformatf("%s: no record header for context %0d or the open flow", section, c));
        else if (header_seen[int'(handles[5])] <= header_seen[int'(handles[c])])
          bench_fail($sformatf("%s: record of the open flow left ahead of closing context %0d, closes after %0d idle cycles",
                               section, c, delay));
    end
    section = "";
  endtask

  // one flow of an open, data beats of 32 bytes from the start of a realistic hello, and a close
  function automatic workload_flow short_flow(int lane, int data_beats);
    workload_flow flow = new();
    hello_builder builder = new();
    byte_queue_t full;
    builder.realistic(300 - 9);
    builder.session_id_bytes = 32;
    builder.host = random_host(random_range(4, 31));
    full = builder.stream();
    flow.handle = source.new_handle(lane);
    flow.lane = lane;
    flow.first_sequence = random_word();
    flow.stream = {};
    for (int i = 0; i < 32 * data_beats && i < full.size(); i++)
      flow.stream.push_back(full[i]);
    flow.pieces = {};
    for (int b = 0; b < data_beats; b++) begin
      piece_t piece;
      piece.offset = 32 * b;
      piece.length = 32;
      flow.pieces.push_back(piece);
    end
    flow.next_piece = -1;
    return flow;
  endfunction

  // four flows in flight, the next beat from a random one, and a new flow in place of each that closes
  // next_piece -1 stands for the open and pieces.size() for the close
  function automatic void build_short_stream(int lane, int total, int data_beats);
    workload_flow active[$];
    for (int i = 0; i < 4; i++)
      active.push_back(short_flow(lane, data_beats));
    while (active.size() > 0) begin
      int pick = random_range(0, active.size() - 1);
      workload_flow flow = active[pick];
      if (flow.next_piece < 0)
        source.push_open(flow.handle, flow.first_sequence);
      else if (flow.next_piece < flow.pieces.size())
        source.push_piece(flow.handle, flow.first_sequence, flow.stream, flow.pieces[flow.next_piece].offset,
                          flow.pieces[flow.next_piece].length);
      else
        source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
      flow.next_piece++;
      if (flow.next_piece > flow.pieces.size()) begin
        if (source.queue.size() < total)
          active[pick] = short_flow(lane, data_beats);
        else
          active.delete(pick);
      end
    end
  endfunction

  task automatic accepted_wait(longint beats, int limit);
    int waited = 0;
    while (beats_accepted < beats) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: segment stream stalled at %0d beats", section, beats_accepted));
        return;
      end
    end
  endtask

  // Flows of 3, 4 and 6 beats into one lane with seg_valid held high. A context stays taken for some
  // cycles after its close, so these flows can run out of contexts. The rate goes into a figure for the
  // sign-off goal to judge and does not fail the run.
  task automatic short_flow_rate();
    int data_beats[3] = '{1, 2, 4};
    int warm = 64;
    int window = 256;
    int worst = 10000;
    void'($value$plusargs("short_warm=%d", warm));
    void'($value$plusargs("short_window=%d", window));
    section = "short flows";
    ready_mode = READY_ALWAYS;
    foreach (data_beats[d]) begin
      int case_worst = 10000;
      for (int draw = 0; draw < section_seeds; draw++) begin
        int lane;
        int tenths;
        longint start_beats;
        longint stalls_before;
        section_seed(draw);
        lane = random_range(0, LANES - 1);
        build_short_stream(lane, warm + window + 16, data_beats[d]);

        // warm-up, then a window of accepted beats
        start_beats = beats_accepted;
        accepted_wait(start_beats + warm, 20 * warm);
        measure_cycles = 0;
        measure_beats = 0;
        stalls_before = stall_cycles;
        measuring = 1;
        accepted_wait(start_beats + warm + window, 20 * window);
        measuring = 0;
        tenths = measure_cycles == 0 ? 0 : int'(measure_beats * 10000 / measure_cycles);
        $display("short_flows: %0d-beat flows, seed %0d, lane %0d, %0d beats in %0d cycles, %0d stall cycles, %0d.%0d beats per 1000 cycles",
                 data_beats[d] + 2, seed + draw, lane, measure_beats, measure_cycles, stall_cycles - stalls_before,
                 tenths / 10, tenths % 10);
        if (tenths < case_worst)
          case_worst = tenths;
        drain(5000);
      end
      section_seeds_done();
      $display("short_flows: %0d-beat flows, worst %0d.%0d beats per 1000 cycles over %0d seeds", data_beats[d] + 2,
               case_worst / 10, case_worst % 10, section_seeds);
      if (case_worst < worst)
        worst = case_worst;
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    $display("FIGURE short_flow_beats_per_kcycle %0d", worst / 10);
    section = "";
  endtask

  // beat waiting at the window limit
  typedef struct packed {
    int cycle;
    int flow;
    int offset;
    int length;
  } timed_segment_t;

  // two flows of one lane, cycles counted from the first open
  // a length of -1 is the open and -2 a close at the offset
  localparam int SCHEDULE_ROWS = 25;
  localparam timed_segment_t WINDOW_WAIT_SCHEDULE[SCHEDULE_ROWS] = '{
    '{0, 0, 0, -1}, '{23, 0, 452, 53}, '{45, 0, 0, 95}, '{173, 0, 59, 210}, '{234, 0, 505, 49},
    '{279, 0, 211, 134}, '{320, 0, 345, 107}, '{335, 0, 554, 149}, '{621, 1, 0, -1}, '{897, 1, 0, 297},
    '{960, 0, 674, 157}, '{1156, 1, 297, 245}, '{1169, 1, 928, 158}, '{1214, 0, 1207, 168},
    '{1316, 1, 542, 171}, '{1567, 0, 1041, 169}, '{1591, 0, 1387, 104}, '{1600, 1, 680, 47},
    '{1623, 1, 725, 144}, '{1662, 0, 827, 230}, '{1684, 0, 1375, 12}, '{1686, 1, 826, 192},
    '{1697, 1, 1986, 8}, '{1700, 0, 1690, -2}, '{1755, 1, 1994, -2}};

  longint lane_beats_before;
  logic [31:0] lane_read_before;

  task automatic lane_mark(int lane);
    lane_beats_before = model.counters[lane].beats;
    reg_read(lane_register(lane, LREG_BEATS), lane_read_before);
  endtask

  // a flow sent behind the others shows whether the lane still takes beats, and a lane that stopped is
  // cleared by a core reset so that the run goes on
  task automatic lane_went_on(int lane, int limit, string what, output bit went_on);
    byte_queue_t stream = realistic_hello(300, 1);
    logic [31:0] read_after;
    source.push_flow(source.new_handle(lane), random_word(), stream, cut(stream.size(), 1460), 1);
    wait_sent(limit);
    wait_records(limit);
    reg_read(lane_register(lane, LREG_BEATS), read_after);
    went_on = model.pending() == 0 && read_after - lane_read_before == 32'(model.counters[lane].beats - lane_beats_before);
    if (!went_on) begin
      bench_fail($sformatf("lane %0d stopped after %0d of %0d beats (%s)", lane, read_after - lane_read_before,
                           model.counters[lane].beats - lane_beats_before, what));
      model.give_up();
      core_reset(CORE_RESET_CYCLES);
      wait_core_ready();
      hclk_wait(8);
      reg_write(REG_IDLE_TIMEOUT, 0);
      core_wait(20);
    end
  endtask

  // the schedule, its tail and flow 0's close moved
  task automatic window_wait_flows(int lane, int tail_shift, int close_shift, output bit went_on);
    logic [15:0] handles[2];
    logic [31:0] sequences[2] = '{32'hc84d_3d45, 32'h6a8a_2456};
    byte_queue_t streams[2];
    int now = 0;
    lane_mark(lane);
    for (int f = 0; f < 2; f++) begin
      handles[f] = source.new_handle(lane);
      put_random(streams[f], 2048);
      streams[f][0] = 8'h15;
    end
    for (int i = 0; i < SCHEDULE_ROWS; i++) begin
      timed_segment_t row = WINDOW_WAIT_SCHEDULE[i];
      if (row.cycle >= 1697)
        row.cycle += tail_shift;
      if (row.flow == 0 && row.length == -2)
        row.cycle += close_shift;
      source.push_idle(row.cycle - now);
      now = row.cycle + (row.length < 0 ? 1 : (row.length + BEAT_BYTES - 1) / BEAT_BYTES);
      if (row.length == -1)
        source.push_open(handles[row.flow], sequences[row.flow]);
      else if (row.length == -2)
        source.push_close(handles[row.flow], sequences[row.flow] + 32'(row.offset));
      else
        source.push_piece(handles[row.flow], sequences[row.flow], streams[row.flow], row.offset, row.length);
    end
    lane_went_on(lane, 2500, $sformatf("tail moved %0d, close %0d more", tail_shift, close_shift), went_on);
  endtask

  // more flows at line rate
  task automatic lane_goes_on(int lane, int flows);
    longint stalls_before = stall_cycles;
    for (int i = 0; i < flows; i++) begin
      byte_queue_t stream = realistic_hello(random_range(300, 600), 1);
      piece_queue_t pieces = cut_random(stream.size(), 32, 200);
      if (i % 2 == 1)
        pieces = shuffled(pieces);
      source.push_flow(source.new_handle(lane), random_word(), stream, pieces, 1);
    end
    wait_sent(4000);
    wait_records(4000);
    if (stall_cycles != stalls_before)
      bench_fail($sformatf("lane %0d stalled the input for %0d cycles", lane, stall_cycles - stalls_before));
  endtask

  // reordered flows longer than their window
  function automatic workload_flow window_wait_flow(logic [15:0] handle);
    workload_flow flow = new();
    flow.handle = handle;
    flow.lane = lane_of(handle);
    flow.first_sequence = random_word();
    flow.stream = realistic_hello(random_range(WINDOW_BYTES - 200, 2 * WINDOW_BYTES), random_range(1, 3));
    flow.pieces = cut_random(flow.stream.size(), 8, 200);
    flow.pieces = shuffled(flow.pieces);
    if (random_chance(20))
      flow.pieces = flow.pieces[0:flow.pieces.size() - 2];
    flow.next_piece = 0;
    source.push_open(flow.handle, flow.first_sequence);
    return flow;
  endfunction

  task automatic window_wait_mix(int lane, int flows, int most_active);
    workload_flow active[$];
    int flows_left = flows;
    while (flows_left > 0 || active.size() > 0) begin
      if (flows_left > 0 && active.size() < most_active && (active.size() == 0 || random_chance(25))) begin
        active.push_back(window_wait_flow(source.new_handle(lane)));
        flows_left--;
      end else begin
        int pick = random_range(0, active.size() - 1);
        workload_flow flow = active[pick];
        if (random_chance(5))
          source.push_idle(random_range(1, 12));
        if (flow.next_piece < flow.pieces.size()) begin
          source.push_piece(flow.handle, flow.first_sequence, flow.stream, flow.pieces[flow.next_piece].offset,
                            flow.pieces[flow.next_piece].length);
          flow.next_piece++;
        end
        if (flow.next_piece == flow.pieces.size() || random_chance(1)) begin
          if (random_chance(10))
            active[pick] = window_wait_flow(flow.handle);
          else begin
            source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
            active.delete(pick);
          end
        end
      end
    end
  endtask

  // flow A's close behind flow B's beat at the window limit, while the drain is still on A
  task automatic close_behind_wait(int lane, output bit went_on);
    logic [15:0] handle_a = source.new_handle(lane);
    logic [15:0] handle_b = source.new_handle(lane);
    logic [31:0] first_a = random_word();
    logic [31:0] first_b = random_word();
    byte_queue_t stream_a = realistic_hello(random_range(WINDOW_BYTES / 2, WINDOW_BYTES - 40), 1);
    byte_queue_t stream_b = realistic_hello(random_range(WINDOW_BYTES + 400, 2 * WINDOW_BYTES), 1);
    int gap_a = random_range(32, 96);
    int gap_b = random_range(100, 200);
    int fill_b = random_range(8, 64);
    int head_row = int'(((first_b + 32'(gap_b)) & ~32'h1f) - first_b);
    int held_b = random_range(gap_b + fill_b + 64, head_row + WINDOW_BYTES - 32);
    int far = head_row + WINDOW_BYTES + random_range(0, 64);
    int far_bytes = random_range(1, 32);
    lane_mark(lane);
    source.push_open(handle_a, first_a);
    source.push_piece(handle_a, first_a, stream_a, gap_a, stream_a.size() - gap_a);
    source.push_open(handle_b, first_b);
    source.push_piece(handle_b, first_b, stream_b, 0, gap_b);
    source.push_piece(handle_b, first_b, stream_b, gap_b + fill_b, held_b - gap_b - fill_b);
    source.push_idle(30);
    source.push_piece(handle_a, first_a, stream_a, 0, gap_a);
    source.push_idle(random_range(0, 4));
    source.push_piece(handle_b, first_b, stream_b, gap_b, fill_b);
    source.push_idle(random_range(0, 4));
    source.push_piece(handle_b, first_b, stream_b, far, far_bytes);
    source.push_idle(random_range(0, 8));
    source.push_close(handle_a, first_a + 32'(stream_a.size()));
    source.push_piece(handle_b, first_b, stream_b, held_b, far - held_b);
    source.push_piece(handle_b, first_b, stream_b, far + far_bytes, stream_b.size() - far - far_bytes);
    source.push_close(handle_b, first_b + 32'(stream_b.size()));
    lane_went_on(lane, 2000, $sformatf("A from %0d, B from %0d, beat at %0d", gap_a, held_b, far), went_on);
  endtask

  task automatic test_deadlock();
    int lane = random_range(0, LANES - 1);
    int stops = 0;
    bit went_on;
    ready_mode = READY_ALWAYS;
    reg_write(REG_IDLE_TIMEOUT, 0);
    core_wait(20);

    // schedule as found
    section = "window limit wait";
    check_counters(CHECK_FLOWS);
    window_wait_flows(lane, 0, 0, went_on);
    if (went_on) begin
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
      lane_goes_on(lane, 8);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    end

    // schedule moved
    section = "window limit wait, moved";
    for (int tail = -5; tail <= 6; tail++) begin
      window_wait_flows(lane, tail, 0, went_on);
      stops += !went_on;
    end
    for (int close = 1; close <= 12; close++) begin
      window_wait_flows(lane, 0, close, went_on);
      stops += !went_on;
    end
    $display("deadlock: %0d of 24 moved schedules stopped the lane", stops);

    // random sizes and gaps
    section = "close behind a wait";
    stops = 0;
    for (int i = 0; i < 24; i++) begin
      close_behind_wait(lane, went_on);
      stops += !went_on;
    end
    $display("deadlock: %0d of 24 closes behind a wait stopped the lane", stops);

    // random flows, then name_ready stalls
    section = "window limit mix";
    stops = 0;
    for (int round = 0; round < 8; round++) begin
      ready_mode = round < 4 ? READY_ALWAYS : READY_RANDOM;
      ready_low_percent = 20;
      lane_mark(lane);
      window_wait_mix(lane, 6, round % 2 == 0 ? CONTEXTS / 2 : CONTEXTS);
      lane_went_on(lane, 6000, $sformatf("round %0d", round), went_on);
      stops += !went_on;
    end
    ready_mode = READY_ALWAYS;
    $display("deadlock: %0d of 8 random rounds stopped the lane", stops);
    lane_goes_on(lane, 8);
    check_counters(CHECK_FLOWS | CHECK_CONFLICTS);

    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    section = "";
  endtask

  // walker corner cases
  task automatic send_hello_flow(int lane, byte_queue_t stream, int segment_bytes);
    logic [15:0] handle = source.new_handle(lane);
    logic [31:0] first_sequence = random_word();
    source.push_flow(handle, first_sequence, stream, cut(stream.size(), segment_bytes), 1);
  endtask

  // next beat of a flow that is sent one beat at a time
  function automatic int push_next_beat(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream, int sent);
    int length = stream.size() - sent < BEAT_BYTES ? stream.size() - sent : BEAT_BYTES;
    if (length > 0)
      source.push_piece(handle, first_sequence, stream, sent, length);
    return sent + length;
  endfunction

  task automatic test_walker();
    int lane = random_range(0, LANES - 1);
    byte_queue_t empty;
    ready_mode = READY_ALWAYS;

    // dense empty extensions at line rate, no stall
    begin
      longint stalls_before = stall_cycles;
      int sizes[3] = '{8000, 2000, 2400};
      foreach (sizes[i]) begin
        hello_builder builder = dense_builder(sizes[i], 20 + i);
        byte_queue_t stream;
        builder.shuffle = 0;
        stream = builder.stream();
        model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "dense extensions");
        send_hello_flow(lane, stream, 1460);
      end
      wait_sent(5000);
      if (stall_cycles != stalls_before)
        bench_fail($sformatf("dense extensions stalled the input for %0d cycles", stall_cycles - stalls_before));
      wait_records(3000);
    end

    // GREASE, session ids, name lengths, ECH and odd name lists
    begin
      int session_ids[4] = '{0, 1, 17, 32};
      int names[6] = '{1, 32, 33, 64, 253, 300};
      foreach (session_ids[i]) begin
        hello_builder builder = new();
        builder.realistic(450);
        builder.session_id_bytes = session_ids[i];
        model.expect_walk(builder.stream(), 8'(1 << ST_FOUND) | (builder.with_ech ? 8'(1 << ST_ECH) : 8'h00), builder.host,
                    "session id");
        send_hello_flow(random_range(0, LANES - 1), builder.stream(), 1460);
      end
      foreach (names[i]) begin
        hello_builder builder = new();
        byte_queue_t stored;
        builder.realistic(300);
        builder.with_ech = 0;
        builder.host = random_host(names[i]);
        stored = builder.host;
        while (stored.size() > NAME_MAX_BYTES)
          void'(stored.pop_back());
        model.expect_walk(builder.stream(), 8'(1 << ST_FOUND) | (names[i] > NAME_MAX_BYTES ? 8'(1 << ST_TRUNC) : 8'h00),
                    stored, "long name");
        send_hello_flow(lane, builder.stream(), random_range(100, 1460));
      end
      for (int i = 0; i < 4; i++) begin
        hello_builder builder = new();
        builder.realistic(480);
        builder.with_ech = 1;
        builder.with_name = i != 0;
        builder.extra_entry = i == 2;
        model.expect_walk(builder.stream(), 8'(1 << ST_ECH) | (i != 0 ? 8'(1 << ST_FOUND) : 8'h00), i != 0 ? builder.host : empty,
                    "encrypted hello");
        send_hello_flow(random_range(0, LANES - 1), builder.stream(), 1460);
      end
      begin
        hello_builder builder = new();
        builder.realistic(400);
        builder.with_name = 0;
        builder.with_ech = 0;
        model.expect_walk(builder.stream(), 8'h00, empty, "hello without a name");
        send_hello_flow(lane, builder.stream(), 1460);
      end
      begin
        hello_builder builder = new();
        builder.realistic(400);
        builder.with_ech = 0;
        builder.name_type = 1;
        model.expect_walk(builder.stream(), 8'h00, empty, "name of another type");
        send_hello_flow(lane, builder.stream(), 1460);
      end
      drain(5000);
    end

    // not a ClientHello
    begin
      hello_builder builder = new();
      byte_queue_t text;
      builder.realistic(300);
      builder.content_type = 'h17;
      model.expect_walk(builder.stream(), 8'(1 << ST_NOT_CH), empty, "application data record");
      send_hello_flow(lane, builder.stream(), 1460);
      builder = new();
      builder.realistic(300);
      builder.handshake_type = 'h02;
      model.expect_walk(builder.stream(), 8'(1 << ST_NOT_CH), empty, "server hello");
      send_hello_flow(lane, builder.stream(), 1460);
      text = text_bytes("GET /index.html HTTP/1.1\r\nHost: www.example.com\r\n\r\n");
      model.expect_walk(text, 8'(1 << ST_NOT_CH), empty, "plain HTTP");
      send_hello_flow(lane, text, 1460);
      drain(3000);
    end

    // length overruns
    begin
      overrun_t cases[6] = '{OVERRUN_SESSION, OVERRUN_EXTENSIONS, OVERRUN_EXTENSION, OVERRUN_NAME_LIST, OVERRUN_NAME,
                             OVERRUN_FIXED};
      foreach (cases[i]) begin
        hello_builder builder = new();
        tls_walker walker;
        builder.realistic(400);
        builder.with_ech = 0;
        builder.overrun = cases[i];
        walker = walk(builder.stream());
        if (!walker.overrun)
          bench_fail($sformatf("reference walk does not see overrun case %0d", i));
        send_hello_flow(random_range(0, LANES - 1), builder.stream(), random_range(64, 1460));
      end
      drain(3000);
    end

    // records of one byte, and record boundaries inside the name
    begin
      hello_builder builder = new();
      byte_queue_t stream;
      builder.realistic(260);
      builder.with_ech = 0;
      for (int i = 0; i < 400; i++)
        builder.record_bytes.push_back(1);
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "one-byte records");
      send_hello_flow(lane, stream, 1460);
      for (int i = 0; i < 6; i++) begin
        byte_queue_t message;
        int name_at;
        builder = new();
        builder.realistic(420);
        builder.with_ech = 0;
        message = builder.handshake();
        name_at = find_bytes(message, builder.host);
        builder.record_bytes = {};
        builder.record_bytes.push_back(name_at - 2 + i);
        builder.record_bytes.push_back(3 + i);
        stream = builder.stream();
        model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "record boundary near the name");
        send_hello_flow(lane, stream, random_range(50, 1460));
      end
      drain(8000);
    end

    // fragmented hellos back to back into one lane at full rate
    begin
      for (int i = 0; i < 12; i++) begin
        hello_builder builder = new();
        builder.realistic(random_range(380, 500));
        builder.fragment(random_range(2, 5), 400);
        send_hello_flow(lane, builder.stream(), random_range(100, 1460));
      end
      drain(8000);
    end

    // no extension block, an empty one, and compression methods past the end
    for (int variant = 0; variant < 3; variant++) begin
      hello_builder builder = new();
      builder.realistic(300);
      builder.with_extensions = variant == 1;
      builder.extensions_empty = variant == 1;
      builder.overrun = variant == 2 ? OVERRUN_METHODS : OVERRUN_NONE;
      model.expect_walk(builder.stream(), variant == 2 ? 8'(1 << ST_OVERRUN) : 8'h00, empty, "hello without extensions");
      send_hello_flow(lane, builder.stream(), random_range(40, 1460));
    end
    drain(3000);

    // an entry of another type that ends the name list or leaves one or two stray bytes, and short entries
    // ahead of the host name
    for (int variant = 0; variant < 6; variant++) begin
      hello_builder builder = new();
      builder.realistic(360);
      builder.with_ech = 0;
      if (variant < 3) begin
        builder.name_type = 1;
        builder.host = random_host(2 * variant);
        builder.list_tail_bytes = variant;
        model.expect_walk(builder.stream(), variant == 0 ? 8'h00 : 8'(1 << ST_OVERRUN), empty, "entry of another type");
      end else begin
        builder.extra_entry = 1;
        builder.extra_entry_bytes = variant - 3;
        model.expect_walk(builder.stream(), 8'(1 << ST_FOUND), builder.host, "short entry before the name");
      end
      send_hello_flow(lane, builder.stream(), 1460);
    end
    drain(3000);

    // an empty extension list, an overrun one and a normal one, with a segment ending one byte before the
    // extensions length, on it, or one byte into it
    for (int variant = 0; variant < 9; variant++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      int length_at;
      int cut_at;
      builder.realistic(320);
      builder.with_ech = 0;
      builder.extensions_empty = variant % 3 == 0;
      builder.overrun = variant % 3 == 1 ? OVERRUN_EXTENSIONS : OVERRUN_NONE;
      stream = builder.stream();
      model.expect_walk(stream, variant % 3 == 0 ? 8'h00 : variant % 3 == 1 ? 8'(1 << ST_OVERRUN) : 8'(1 << ST_FOUND),
                        variant % 3 == 2 ? builder.host : empty, "extensions length at a segment end");
      length_at = 48 + builder.session_id_bytes + 2 * builder.cipher_suites;
      cut_at = length_at - 1 + variant / 3;
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, cut_at);
      source.push_piece(handle, first_sequence, stream, cut_at, stream.size() - cut_at);
      source.push_close(handle, first_sequence + 32'(stream.size()));
    end
    drain(3000);

    // one-byte records on every lane
    for (int l = 0; l < LANES; l++) begin
      hello_builder builder = new();
      builder.realistic(260);
      builder.with_ech = 0;
      for (int i = 0; i < 400; i++)
        builder.record_bytes.push_back(1);
      send_hello_flow(l, builder.stream(), 1460);
      drain(3000);
    end

    // a second record header at every position of a beat, its record reaching past the beat and a third
    // header ahead of the name
    for (int l = 0; l < LANES; l++) begin
      for (int position = 0; position < BEAT_BYTES; position++) begin
        hello_builder builder = new();
        int first_payload = (position - 5 + BEAT_BYTES) % BEAT_BYTES;
        builder.realistic(420);
        builder.with_ech = 0;
        builder.empty_before_name = 40;
        builder.record_bytes.push_back(first_payload == 0 ? BEAT_BYTES : first_payload);
        builder.record_bytes.push_back(random_range(33, 160) & ~16 | 32);
        send_hello_flow(l, builder.stream(), 1460);
      end
      drain(6000);
    end

    // a skipped extension whose header starts at every position of a beat, first with a length of 40 to 232
    // that has bit 4 clear, then with one that puts the next header 16 or 24 bytes into the second beat on;
    // sequence numbers are row aligned, so beat and row positions agree
    for (int flow = 0; flow < 2 * BEAT_BYTES; flow++) begin
      int position = flow % BEAT_BYTES;
      hello_builder builder = new();
      byte_queue_t stream;
      logic [15:0] handle = source.new_handle(flow % LANES);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      builder.host = random_host(random_range(8, 40));
      builder.with_grease = 0;
      builder.shuffle = 0;
      builder.cipher_suites = (position - 2 + BEAT_BYTES) % BEAT_BYTES < 16 ? 8 : 16;
      builder.session_id_bytes = (position - 50 - 2 * builder.cipher_suites + 4 * BEAT_BYTES) % BEAT_BYTES;
      if (flow < BEAT_BYTES)
        builder.skipped_first = 40 + 64 * random_range(0, 3);
      else
        builder.skipped_first = 76 - position + 8 * random_range(0, 1);
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host,
                        $sformatf("skipped extension at position %0d", position));
      source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);
    end
    drain(6000);

    // records of one to four bytes, sent in segments of 17 to 48 bytes, so that record headers meet short
    // beats at every position
    for (int size = 17; size <= 48; size++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      builder.realistic(260);
      builder.with_ech = 0;
      for (int i = 0; i < 120; i++)
        builder.record_bytes.push_back(random_range(1, 4));
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "short records in short segments");
      send_hello_flow(size % LANES, stream, size);
    end
    drain(8000);

    // runs of short extensions of random lengths ahead of the name, on every lane
    for (int flow = 0; flow < 4 * LANES; flow++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      builder.host = random_host(random_range(8, 40));
      builder.short_first = 80;
      builder.session_id_bytes = random_range(0, 32);
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "short extensions");
      send_hello_flow(flow % LANES, stream, random_range(100, 1460));
    end
    drain(4000);

    // names of two to four store words on every context of every lane
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      for (int c = 0; c < CONTEXTS; c++) begin
        handles[c] = source.new_handle(l);
        sequences[c] = random_word();
        source.push_open(handles[c], sequences[c]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        hello_builder builder = new();
        byte_queue_t stream;
        builder.realistic(400);
        builder.with_ech = 0;
        builder.host = random_host(random_range(33, 120));
        stream = builder.stream();
        source.push_pieces(handles[c], sequences[c], stream, cut(stream.size(), 1460));
        source.push_close(handles[c], sequences[c] + 32'(stream.size()));
      end
      drain(4000);
    end

    // a chain entered at every position of a beat whose next header lies 32 to 63 bytes into the beat after,
    // by a second skipped extension and by a second record; sequence numbers are row aligned, and an entry
    // counts the three bytes of handshake or four bytes of record stream carried from the beat before
    for (int entry = 0; entry < BEAT_BYTES; entry++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      int position = random_range(0, BEAT_BYTES - 1);
      int header_at = (entry - 3 + BEAT_BYTES) % BEAT_BYTES;
      logic [15:0] handle = source.new_handle(entry % LANES);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      builder.host = random_host(random_range(8, 40));
      builder.with_grease = 0;
      builder.shuffle = 0;
      builder.cipher_suites = (position - 2 + BEAT_BYTES) % BEAT_BYTES < 16 ? 8 : 16;
      builder.session_id_bytes = (position - 50 - 2 * builder.cipher_suites + 4 * BEAT_BYTES) % BEAT_BYTES;
      builder.skipped_first = 2 * BEAT_BYTES + (header_at - position - 4 + 2 * BEAT_BYTES) % BEAT_BYTES;
      builder.skipped_second = 2 * BEAT_BYTES - 4 - entry + random_range(0, BEAT_BYTES - 1);
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, $sformatf("extension chain entered at %0d", entry));
      source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);
    end
    for (int entry = 0; entry < BEAT_BYTES; entry++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      logic [15:0] handle = source.new_handle(entry % LANES);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      builder.realistic(random_range(300, 420));
      builder.with_ech = 0;
      builder.record_bytes.push_back(2 * BEAT_BYTES - 5 + (entry - 4 + BEAT_BYTES) % BEAT_BYTES);
      builder.record_bytes.push_back(2 * BEAT_BYTES - 5 - entry + random_range(0, BEAT_BYTES - 1));
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, $sformatf("record chain entered at %0d", entry));
      source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);
    end
    drain(6000);

    // a record header at byte 14 of a short last beat of 19 to 31 bytes, its next header 19 to 27 bytes
    // into the beat, in its last four bytes or past its end
    for (int count = 19; count < BEAT_BYTES; count++) begin
      for (int length = (count > 23 ? count - 23 : 0); length <= 8; length++) begin
        hello_builder builder = new();
        byte_queue_t stream;
        logic [15:0] handle = source.new_handle((count + length) % LANES);
        logic [31:0] first_sequence = random_word() & ~32'h1f;
        int first_segment = 2 * BEAT_BYTES + count;
        builder.realistic(random_range(300, 420));
        builder.with_ech = 0;
        builder.record_bytes.push_back(2 * BEAT_BYTES + 14 - 5);
        builder.record_bytes.push_back(length);
        stream = builder.stream();
        model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "record header at byte 14 of a short beat");
        source.push_open(handle, first_sequence);
        source.push_piece(handle, first_sequence, stream, 0, first_segment);
        source.push_piece(handle, first_sequence, stream, first_segment, stream.size() - first_segment);
        source.push_close(handle, first_sequence + 32'(stream.size()));
      end
    end
    drain(6000);

    // one-beat segments of six flows at a time on each lane in random order, so that the walker switches
    // context between most beats with long records and long extensions pending, and each finished flow is
    // followed at once by a new open
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[$];
      logic [31:0] sequences[$];
      byte_queue_t streams[$];
      int sent[$];
      int started = 0;
      while (started < 6 || handles.size() > 0) begin
        int pick;
        if (started < 16 && handles.size() < 6) begin
          hello_builder builder = new();
          builder.realistic(random_range(420, 640));
          builder.with_ech = random_chance(50);
          builder.host = random_host(random_range(4, 32));
          builder.fragment(random_range(1, 4), 600);
          handles.push_back(source.new_handle(l));
          sequences.push_back(random_word());
          streams.push_back(builder.stream());
          sent.push_back(0);
          source.push_open(handles[$], sequences[$]);
          started++;
          continue;
        end
        pick = random_range(0, handles.size() - 1);
        begin
          int length = streams[pick].size() - sent[pick] < BEAT_BYTES ? streams[pick].size() - sent[pick] : BEAT_BYTES;
          source.push_piece(handles[pick], sequences[pick], streams[pick], sent[pick], length);
          sent[pick] += length;
        end
        if (sent[pick] == streams[pick].size()) begin
          source.push_close(handles[pick], sequences[pick] + 32'(streams[pick].size()));
          handles.delete(pick);
          sequences.delete(pick);
          streams.delete(pick);
          sent.delete(pick);
        end
      end
      drain(6000);
    end

    // a chain entered at each of the first eight positions of a beat on every lane, whose second header at
    // position 12 skips to 32 to 63 bytes into the beat after; positions count the three bytes carried from the
    // beat before
    for (int flow = 0; flow < 8 * LANES; flow++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      int entry = flow % 8;
      int position = random_range(0, BEAT_BYTES - 1);
      int header_at = (entry - 3 + BEAT_BYTES) % BEAT_BYTES;
      logic [15:0] handle = source.new_handle(flow / 8);
      logic [31:0] first_sequence = random_word() & ~32'h1f;
      builder.host = random_host(random_range(8, 40));
      builder.with_grease = 0;
      builder.shuffle = 0;
      builder.cipher_suites = (position - 2 + BEAT_BYTES) % BEAT_BYTES < 16 ? 8 : 16;
      builder.session_id_bytes = (position - 50 - 2 * builder.cipher_suites + 4 * BEAT_BYTES) % BEAT_BYTES;
      builder.skipped_first = 2 * BEAT_BYTES + (header_at - position - 4 + 2 * BEAT_BYTES) % BEAT_BYTES;
      builder.skipped_second = 8 - entry;
      builder.skipped_third = 48 + random_range(0, BEAT_BYTES - 1);
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, $sformatf("chain through position 12 from %0d", entry));
      source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);
    end
    drain(4000);

    // one-beat segments of six flows at a time on each lane in random order, a third of them with a session ID
    // length of 250 and a third with a name entry of another type ahead of the host name, so that these beats
    // meet the field steps and name entries of other flows on the next entries
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[$];
      logic [31:0] sequences[$];
      byte_queue_t streams[$];
      int sent[$];
      int started = 0;
      while (started < 24 || handles.size() > 0) begin
        int pick;
        if (started < 24 && handles.size() < 6) begin
          hello_builder builder = new();
          int kind = started % 3;
          builder.realistic(random_range(300, 480));
          builder.with_ech = 0;
          builder.host = random_host(random_range(4, 40));
          if (kind == 0)
            builder.overrun = OVERRUN_SESSION;
          if (kind == 1) begin
            builder.extra_entry = 1;
            builder.extra_entry_bytes = random_range(0, 12);
            model.expect_walk(builder.stream(), 8'(1 << ST_FOUND), builder.host, "entry of another type, interleaved");
          end
          handles.push_back(source.new_handle(l));
          sequences.push_back(random_word());
          streams.push_back(builder.stream());
          sent.push_back(0);
          source.push_open(handles[$], sequences[$]);
          started++;
          continue;
        end
        pick = random_range(0, handles.size() - 1);
        begin
          int length = streams[pick].size() - sent[pick] < BEAT_BYTES ? streams[pick].size() - sent[pick] : BEAT_BYTES;
          source.push_piece(handles[pick], sequences[pick], streams[pick], sent[pick], length);
          sent[pick] += length;
        end
        if (sent[pick] == streams[pick].size()) begin
          source.push_close(handles[pick], sequences[pick] + 32'(streams[pick].size()));
          handles.delete(pick);
          sequences.delete(pick);
          streams.delete(pick);
          sent.delete(pick);
        end
      end
      drain(6000);
    end

    // the beat with a session ID length of 250 follows the beat of another flow's methods field, or the beat
    // before or after it, by one to four entries, and the beats of a third flow follow it; one-beat segments
    // on every lane
    for (int l = 0; l < LANES; l++)
      for (int trial = 0; trial < 12; trial++) begin
        hello_builder builders[3];
        logic [15:0] handles[3];
        logic [31:0] sequences[3];
        byte_queue_t streams[3];
        int sent[3];
        int step_beat;
        for (int f = 0; f < 3; f++) begin
          builders[f] = new();
          builders[f].realistic(random_range(300, 400));
          builders[f].with_ech = 0;
          if (f == 1)
            builders[f].overrun = OVERRUN_SESSION;
          streams[f] = builders[f].stream();
          handles[f] = source.new_handle(l);
          sequences[f] = random_word();
          sent[f] = 0;
          source.push_open(handles[f], sequences[f]);
        end
        step_beat = (46 + builders[0].session_id_bytes + 2 * builders[0].cipher_suites) / BEAT_BYTES + trial % 3 - 1;
        while (sent[0] < BEAT_BYTES * step_beat)
          sent[0] = push_next_beat(handles[0], sequences[0], streams[0], sent[0]);
        sent[1] = push_next_beat(handles[1], sequences[1], streams[1], sent[1]);
        sent[2] = push_next_beat(handles[2], sequences[2], streams[2], sent[2]);
        sent[2] = push_next_beat(handles[2], sequences[2], streams[2], sent[2]);
        sent[0] = push_next_beat(handles[0], sequences[0], streams[0], sent[0]);
        for (int i = 0; i < trial / 3; i++)
          sent[2] = push_next_beat(handles[2], sequences[2], streams[2], sent[2]);
        sent[1] = push_next_beat(handles[1], sequences[1], streams[1], sent[1]);
        for (int f = 2; f >= 0; f--) begin
          while (sent[f] < streams[f].size())
            sent[f] = push_next_beat(handles[f], sequences[f], streams[f], sent[f]);
          source.push_close(handles[f], sequences[f] + 32'(streams[f].size()));
        end
      end
    drain(6000);

    // two flows with the same hello, whose name list starts with an entry of another type, sent one beat of
    // each in turn, so that the beat behind the one holding that entry starts the other flow's list; every lane
    for (int pair = 0; pair < 6 * LANES; pair++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      logic [15:0] handles[2];
      logic [31:0] sequences[2];
      int sent[2];
      builder.realistic(random_range(300, 480));
      builder.with_ech = 0;
      builder.extra_entry = 1;
      builder.extra_entry_bytes = random_range(0, 12);
      stream = builder.stream();
      model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "entry of another type, in turn");
      for (int f = 0; f < 2; f++) begin
        handles[f] = source.new_handle(pair % LANES);
        sequences[f] = random_word();
        sent[f] = 0;
        source.push_open(handles[f], sequences[f]);
      end
      while (sent[1] < stream.size())
        for (int f = 0; f < 2; f++)
          sent[f] = push_next_beat(handles[f], sequences[f], stream, sent[f]);
      for (int f = 0; f < 2; f++)
        source.push_close(handles[f], sequences[f] + 32'(stream.size()));
    end
    drain(6000);

    // session IDs up to the 32 bytes that TLS allows, and beyond, which the walker takes as an overrun
    section = "session ID lengths";
    begin
      int lengths[4] = '{32, 33, 40, 64};
      foreach (lengths[i]) begin
        hello_builder builder = new();
        builder.realistic(450);
        builder.with_ech = 0;
        builder.session_id_bytes = lengths[i];
        model.expect_walk(builder.stream(), lengths[i] > 32 ? 8'(1 << ST_OVERRUN) : 8'(1 << ST_FOUND),
                          lengths[i] > 32 ? empty : builder.host, $sformatf("a session ID of %0d bytes", lengths[i]));
        send_hello_flow(i % LANES, builder.stream(), 1460);
      end
      drain(3000);
    end

    check_counters(CHECK_FLOWS | CHECK_CONFLICTS);

    test_parse_rules();
    extensions_length_at_beat_end();
  endtask

  // walker parse rules
  function automatic byte_queue_t hex_bytes(string text);
    byte_queue_t bytes;
    for (int i = 0; i + 1 < text.len(); i += 2)
      bytes.push_back(8'(text.substr(i, i + 1).atohex()));
    return bytes;
  endfunction

  localparam int RULE_CLOSE = 0;
  localparam int RULE_OPEN_END = 1;
  localparam int RULE_REOPEN = 2;

  // one flow: open, the stream as one segment of back-to-back beats, then a close, a reopen or nothing
  task automatic parse_rule_case(string what, string text, byte unsigned status, string name, int ending);
    byte_queue_t stream = hex_bytes(text);
    byte_queue_t host = text_bytes(name);
    logic [15:0] handle = source.new_handle(random_range(0, LANES - 1));
    logic [31:0] first_sequence = random_word();
    longint last_beat;
    longint stalls_before;
    bit found = 0;

    section = $sformatf("parse_rules %s", what);
    model.expect_walk(stream, status, host, what);
    wait_sent(1000);
    core_wait(4);
    stalls_before = stall_cycles;
    source.push_open(handle, first_sequence);
    source.push_piece(handle, first_sequence, stream, 0, stream.size());
    if (ending == RULE_CLOSE)
      source.push_close(handle, first_sequence + 32'(stream.size()));
    if (ending == RULE_REOPEN)
      source.push_open(handle, first_sequence + 32'(stream.size()));
    wait_sent(200);
    last_beat = last_accept_cycle;
    if (stall_cycles != stalls_before)
      bench_fail($sformatf("%s: the input stalled for %0d cycles", what, stall_cycles - stalls_before));

    // first record of the handle
    repeat (200) begin
      @(posedge core_clk);
      foreach (model.actual[i])
        if (model.actual[i].handle == handle)
          found = 1;
      if (found)
        break;
    end
    if (!found)
      bench_fail($sformatf("%s: no record within 200 cycles of the last beat", what));
    else begin
      int count = 0;
      foreach (model.actual[i])
        if (model.actual[i].handle == handle) begin
          count++;
          if (count == 1 && (model.actual[i].status != status || !model.names_equal(model.actual[i].name, host)))
            bench_fail($sformatf("%s: status %02x name \"%s\", expected %02x \"%s\"", what, model.actual[i].status,
                                 bytes_text(model.actual[i].name), status, name));
          if (count == 1 && ending == RULE_OPEN_END && header_seen[int'(handle)] > last_beat + 40)
            bench_fail($sformatf("%s: record %0d cycles after the last beat with the flow still open", what,
                                 header_seen[int'(handle)] - last_beat));
        end
    end

    // a flow left open is closed once its record is out, which frees its context and gives no record
    if (ending == RULE_OPEN_END)
      source.push_close(handle, first_sequence + 32'(stream.size()));
    if (ending == RULE_REOPEN)
      source.push_close(handle, first_sequence + 32'(stream.size()));
    drain(2000);
  endtask

  // a realistic hello with a few bytes changed, most of them to small values, and sometimes cut short
  function automatic byte_queue_t mutated_hello();
    hello_builder builder = new();
    byte_queue_t stream;
    int changes;
    int keep;
    builder.realistic(random_range(120, 400));
    builder.with_ech = random_chance(40);
    builder.extra_entry = random_chance(20);
    builder.list_tail_bytes = random_chance(20) ? random_range(1, 5) : 0;
    stream = builder.stream();
    changes = random_range(1, 3);
    for (int i = 0; i < changes; i++) begin
      int at = random_range(3, stream.size() - 1);
      stream[at] = random_chance(60) ? 8'(random_range(0, 4)) : 8'(random_range(0, 255));
    end
    keep = random_chance(20) ? random_range(10, stream.size() - 1) : stream.size();
    while (stream.size() > keep)
      void'(stream.pop_back());
    return stream;
  endfunction

  task automatic test_parse_rules();
    ready_mode = READY_ALWAYS;
    reg_write(REG_IDLE_TIMEOUT, 0);

    parse_rule_case("reference",
      "16030100430100003f0303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001400000010000e00000b6578616d706c652e636f6d",
      8'h01, "example.com", RULE_CLOSE);
    parse_rule_case("a, body bytes after the extensions",
      "1603010047010000430303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001400000010000e00000b6578616d706c652e636f6d00000000",
      8'h01, "example.com", RULE_CLOSE);
    parse_rule_case("b, an empty server_name extension first",
      "1603010047010000430303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f0000021301010000180000000000000010000e00000b6578616d706c652e636f6d",
      8'h01, "example.com", RULE_CLOSE);
    parse_rule_case("c, a later record of type 23",
      "1603010043010000460303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001b00000010000e00000b6578616d706c652e636f6d1703010007002b0003020304",
      8'h08, "", RULE_CLOSE);
    parse_rule_case("d, a server_name length beyond the extensions",
      "160301004a010000460303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001b002b000302030400000040000e00000b6578616d706c652e636f6d",
      8'h10, "", RULE_CLOSE);
    parse_rule_case("d, a name list length beyond its extension",
      "160301004b010000470303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001c00000010002000000b6578616d706c652e636f6dfe0d000401020304",
      8'h10, "", RULE_CLOSE);
    parse_rule_case("d, a close after an extension length beyond the extensions",
      "160301004a010000460303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001b00000010000e00000b6578616d706c652e636f6d002b0100",
      8'h11, "example.com", RULE_CLOSE);
    parse_rule_case("d, a reopen after an extension length beyond the extensions",
      "160301004a010000460303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001b00000010000e00000b6578616d706c652e636f6d002b0100",
      8'h11, "example.com", RULE_REOPEN);
    parse_rule_case("d, a name list length beyond its extension and no close",
      "160301004a010000460303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001b00000010002000000b6578616d706c",
      8'h10, "", RULE_OPEN_END);

    // fields cut by the end of their structure, and lengths that overrun with the flow left open
    parse_rule_case("an encrypted_client_hello length beyond the extensions",
      "1603010049010000450303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001a00000010000e00000b6578616d706c652e636f6dfe0d00400102",
      8'h15, "example.com", RULE_CLOSE);
    parse_rule_case("an extension header cut by the end of the extensions",
      "1603010045010000410303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001600000010000e00000b6578616d706c652e636f6d0017",
      8'h11, "example.com", RULE_CLOSE);
    parse_rule_case("a server_name extension too short for its list length first",
      "1603010048010000440303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f000002130101000019000000010000000010000e00000b6578616d706c652e636f6d",
      8'h00, "", RULE_CLOSE);
    parse_rule_case("an entry beyond the list after the host name",
      "1603010046010000420303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f00000213010100001700000013001100000b6578616d706c652e636f6d010100",
      8'h01, "example.com", RULE_CLOSE);
    parse_rule_case("a body shorter than the fixed part and no close",
      "16030100240100002003030001020304050607",
      8'h10, "", RULE_OPEN_END);
    parse_rule_case("a session id beyond the body and no close",
      "1603010028010000240303000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f20",
      8'h10, "", RULE_OPEN_END);

    // changed hellos against the reference model, closed at once or after the walker has had time to stop
    section = "parse_rules changed hellos";
    for (int i = 0; i < 300; i++) begin
      byte_queue_t stream = mutated_hello();
      logic [15:0] handle = source.new_handle(random_range(0, LANES - 1));
      logic [31:0] first_sequence = random_word();
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, stream.size());
      if (random_chance(50))
        source.push_idle(60);
      source.push_close(handle, first_sequence + 32'(stream.size()));
      if (i % 20 == 19)
        drain(5000);
    end
    drain(5000);

    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    section = "";
  endtask

  // an extensions length that ends one byte before a beat's end, at it, one byte past it (split) or two bytes
  // past it, ahead of an empty extension list or a server_name. Methods of 29 to 63 bytes in full beats, or a
  // segment that starts at the only method, put the methods length in an earlier beat, so the walker reads the
  // extensions length from the flow's saved state: from the context table for two flows with the same hello
  // sent one beat each in turn, forwarded for a third sent alone. An empty list either ends the stream, and
  // so its last beat, or is followed by four handshake bytes after the hello that the walker must ignore.
  task automatic extensions_length_at_beat_end();
    byte_queue_t empty;
    section = "extensions length at a beat end";
    for (int variant = 0; variant < 24; variant++) begin
      int past = variant % 4 - 1;
      int kind = variant / 4 % 3;
      bit full_beats = variant < 12;
      int session_bytes = random_range(0, 32);
      int beat_end = BEAT_BYTES * ((48 + session_bytes) / BEAT_BYTES + 2);
      int methods = full_beats ? beat_end + past - 51 - session_bytes : 1;
      int beat_start = full_beats ? beat_end - BEAT_BYTES : 49 + session_bytes;
      byte_queue_t host = kind == 2 ? random_host(random_range(4, 40)) : empty;
      byte_queue_t stream = plain_hello(session_bytes, methods, host, 0, 1);
      piece_queue_t pieces;
      logic [15:0] handles[3];
      logic [31:0] sequences[3];

      // an empty list with nothing behind it also ends its beat
      if (kind == 0 && past < 0)
        continue;
      if (!full_beats)
        beat_end = 52 + session_bytes - past;
      if (kind == 1) begin
        int record_bytes = {stream[3], stream[4]} + 4;
        stream[3] = 8'(record_bytes >> 8);
        stream[4] = 8'(record_bytes);
        put_random(stream, 4);
      end
      model.expect_walk(stream, kind == 2 ? 8'(1 << ST_FOUND) : 8'h00, host,
                        $sformatf("extensions length %0d bytes past a beat end", past));

      // one-beat segments, one of them from beat_start to beat_end
      for (int at = 0; at < stream.size(); ) begin
        piece_t piece;
        int next = at == beat_start ? beat_end : at + BEAT_BYTES;
        if (at < beat_start && next > beat_start)
          next = beat_start;
        if (next > stream.size())
          next = stream.size();
        piece.offset = at;
        piece.length = next - at;
        pieces.push_back(piece);
        at = next;
      end

      for (int f = 0; f < 3; f++) begin
        handles[f] = source.new_handle((variant + variant / 4) % LANES);
        sequences[f] = random_word() & ~32'h1f;
      end
      for (int f = 0; f < 2; f++)
        source.push_open(handles[f], sequences[f]);
      foreach (pieces[i])
        for (int f = 0; f < 2; f++)
          source.push_piece(handles[f], sequences[f], stream, pieces[i].offset, pieces[i].length);
      for (int f = 0; f < 2; f++)
        source.push_close(handles[f], sequences[f] + 32'(stream.size()));
      source.push_flow(handles[2], sequences[2], stream, pieces, 1);
    end
    drain(4000);
    section = "";
  endtask

  // records of length zero at the start of the handshake, inside its header, inside the fixed part and
  // two in a row ahead of the name, on every lane
  task automatic test_empty_records();
    ready_mode = READY_ALWAYS;
    for (int l = 0; l < LANES; l++) begin
      for (int variant = 0; variant < 4; variant++) begin
        hello_builder builder = new();
        byte_queue_t stream;
        byte_queue_t message;
        int name_at;
        builder.realistic(random_range(300, 420));
        builder.with_ech = 0;
        message = builder.handshake();
        name_at = find_bytes(message, builder.host);
        case (variant)
          0: builder.record_bytes = '{0, 0};
          1: builder.record_bytes = '{1, 0, 3, 0};
          2: builder.record_bytes = '{random_range(5, 40), 0};
          default: builder.record_bytes = '{name_at - 3, 0, 0};
        endcase
        stream = builder.stream();
        model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "records of length zero");
        send_hello_flow(l, stream, random_range(60, 1460));
      end
    end
    drain(4000);

    // beats that carry no handshake byte ahead of the handshake: a first segment of the first record header
    // alone, of an empty record and two bytes of the next header, and of six empty records and two bytes of
    // a seventh
    for (int l = 0; l < LANES; l++) begin
      for (int variant = 0; variant < 3; variant++) begin
        hello_builder builder = new();
        byte_queue_t stream;
        logic [15:0] handle = source.new_handle(l);
        logic [31:0] first_sequence = random_word();
        int first_segment = variant == 0 ? 5 : variant == 1 ? 7 : BEAT_BYTES;
        builder.realistic(random_range(300, 420));
        builder.with_ech = 0;
        if (variant == 1)
          builder.record_bytes = '{0};
        if (variant == 2)
          builder.record_bytes = '{0, 0, 0, 0, 0, 0, 0};
        stream = builder.stream();
        model.expect_walk(stream, 8'(1 << ST_FOUND), builder.host, "no handshake byte in the first beat");
        source.push_open(handle, first_sequence);
        source.push_piece(handle, first_sequence, stream, 0, first_segment);
        source.push_piece(handle, first_sequence, stream, first_segment, stream.size() - first_segment);
        source.push_close(handle, first_sequence + 32'(stream.size()));
      end
    end
    drain(4000);
    check_counters(CHECK_FLOWS | CHECK_CONFLICTS);
  endtask

  // window use, late closes and reuse on every context of every lane
  task automatic contexts_every_lane();
    ready_mode = READY_ALWAYS;

    // every context holds most of its window, and held rows of each are sent again with one byte changed,
    // so that the flows of a lane change every byte position of a row at least once
    section = "full windows on every context";
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      for (int c = 0; c < CONTEXTS; c++) begin
        hello_builder builder = dense_builder(1300, random_range(8, 40));
        builder.shuffle = 0;
        handles[c] = source.new_handle(l);
        sequences[c] = random_word() & ~32'h1f;
        streams[c] = builder.stream();
        source.push_open(handles[c], sequences[c]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        piece_queue_t held = shuffled(cut_random(1000 - ROW_BYTES, 40, 200));
        foreach (held[i])
          source.push_piece(handles[c], sequences[c], streams[c], ROW_BYTES + held[i].offset, held[i].length);
      end
      source.push_idle(80);
      for (int c = 0; c < CONTEXTS; c++)
        for (int j = 0; j < (ROW_BYTES + CONTEXTS - 1) / CONTEXTS; j++) begin
          int position = ((ROW_BYTES + CONTEXTS - 1) / CONTEXTS * c + j) % ROW_BYTES;
          int row_start = ROW_BYTES * (2 + 3 * j);
          byte_queue_t changed = streams[c];
          changed[row_start + position] = changed[row_start + position] ^ 8'h5a;
          source.push_piece(handles[c], sequences[c], changed, row_start + position / 2, BEAT_BYTES);
        end
      for (int c = 0; c < CONTEXTS; c++) begin
        source.push_piece(handles[c], sequences[c], streams[c], 0, ROW_BYTES);
        source.push_piece(handles[c], sequences[c], streams[c], 1000, streams[c].size() - 1000);
        source.push_close(handles[c], sequences[c] + 32'(streams[c].size()));
      end
      drain(8000);
      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    end

    // the window moves three times its size on every context of every lane, by drained runs and by in-order
    // beats, and bytes are held at its far end after each move; sequence numbers are aligned to two rows
    section = "window laps";
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      int window = 2 * ROWS_PER_CTX * ROW_BYTES;
      int third = 2 * window + 2 * ROW_BYTES;
      for (int c = 0; c < CONTEXTS; c++) begin
        hello_builder builder = dense_builder(3 * window + 328, random_range(8, 40));
        builder.shuffle = 0;
        handles[c] = source.new_handle(l);
        sequences[c] = random_word() & ~32'h3f;
        streams[c] = builder.stream();
        model.expect_walk(streams[c], 8'(1 << ST_FOUND), builder.host, "window laps");
        source.push_open(handles[c], sequences[c]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        piece_queue_t held = shuffled(cut_random(window - ROW_BYTES, 40, 200));
        foreach (held[i])
          source.push_piece(handles[c], sequences[c], streams[c], ROW_BYTES + held[i].offset, held[i].length);
        source.push_piece(handles[c], sequences[c], streams[c], 0, ROW_BYTES);
      end
      source.push_idle(300);
      for (int c = 0; c < CONTEXTS; c++)
        source.push_piece(handles[c], sequences[c], streams[c], window, 76);
      source.push_idle(20);
      for (int c = 0; c < CONTEXTS; c++) begin
        source.push_piece(handles[c], sequences[c], streams[c], 2 * window, 2 * ROW_BYTES);
        source.push_piece(handles[c], sequences[c], streams[c], window + 76, window - 76);
      end
      source.push_idle(100);
      for (int c = 0; c < CONTEXTS; c++)
        source.push_piece(handles[c], sequences[c], streams[c], third, 88);
      source.push_idle(20);
      for (int c = 0; c < CONTEXTS; c++) begin
        source.push_piece(handles[c], sequences[c], streams[c], 3 * window, 2 * ROW_BYTES);
        source.push_piece(handles[c], sequences[c], streams[c], third + 88, window - 2 * ROW_BYTES - 88);
      end
      source.push_idle(100);
      for (int c = 0; c < CONTEXTS; c++) begin
        source.push_piece(handles[c], sequences[c], streams[c], 3 * window + 2 * ROW_BYTES,
                          streams[c].size() - 3 * window - 2 * ROW_BYTES);
        source.push_close(handles[c], sequences[c] + 32'(streams[c].size()));
      end
      drain(8000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // a close that reaches the lane while the drain delivers the held run in front of it
    section = "close during a drain";
    for (int gap = 0; gap < 16; gap++) begin
      for (int l = 0; l < LANES; l++) begin
        hello_builder builder = dense_builder(600, random_range(8, 40));
        byte_queue_t stream;
        logic [15:0] handle = source.new_handle(l);
        logic [31:0] first_sequence = random_word() & ~32'h1f;
        piece_queue_t held;
        builder.shuffle = 0;
        stream = builder.stream();
        held = shuffled(cut_random(stream.size() - ROW_BYTES, 40, 200));
        source.push_open(handle, first_sequence);
        foreach (held[i])
          source.push_piece(handle, first_sequence, stream, ROW_BYTES + held[i].offset, held[i].length);
        source.push_piece(handle, first_sequence, stream, 0, ROW_BYTES);
        source.push_idle(gap);
        source.push_close(handle, first_sequence + 32'(stream.size()));
      end
      drain(4000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // with every context held, a flow whose record has left is closed and a waiting open takes its context
    // while the close is still on its way through the walker
    section = "open behind a late close";
    for (int variant = 0; variant < 2 * LANES; variant++) begin
      int l = variant % LANES;
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      logic [15:0] next_handle = source.new_handle(l);
      logic [31:0] next_sequence = random_word();
      byte_queue_t next_stream = realistic_hello(400, 1);
      for (int c = 0; c < CONTEXTS; c++) begin
        handles[c] = source.new_handle(l);
        sequences[c] = random_word();
        streams[c] = realistic_hello(400, 1);
        source.push_open(handles[c], sequences[c]);
        if (c == CONTEXTS - 1)
          source.push_pieces(handles[c], sequences[c], streams[c], cut(streams[c].size(), 1460));
        else
          source.push_piece(handles[c], sequences[c], streams[c], 0, 40);
      end
      wait_sent(2000);
      core_wait(150);
      source.push_close(handles[CONTEXTS - 1], sequences[CONTEXTS - 1] + 32'(streams[CONTEXTS - 1].size()));
      source.push_idle(3 * (variant / LANES));
      source.push_flow(next_handle, next_sequence, next_stream, cut(next_stream.size(), 1460), 1);
      for (int c = 0; c < CONTEXTS - 1; c++) begin
        source.push_piece(handles[c], sequences[c], streams[c], 40, streams[c].size() - 40);
        source.push_close(handles[c], sequences[c] + 32'(streams[c].size()));
      end
      drain(4000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    section = "";
  endtask

  // contexts: exhaustion, close, timeout and reuse
  task automatic test_contexts();
    int lane = random_range(0, LANES - 1);
    ready_mode = READY_ALWAYS;

    // exhaustion and close
    section = "exhaustion";
    begin
      logic [15:0] handles[CONTEXTS + 2];
      logic [31:0] sequences[CONTEXTS + 2];
      byte_queue_t streams[CONTEXTS + 2];
      for (int i = 0; i < CONTEXTS + 1; i++) begin
        handles[i] = source.new_handle(lane);
        sequences[i] = random_word();
        streams[i] = realistic_hello(420, 1);
        source.push_open(handles[i], sequences[i]);
        source.push_piece(handles[i], sequences[i], streams[i], 0, 100);
      end
      source.push_piece(handles[CONTEXTS], sequences[CONTEXTS], streams[CONTEXTS], 100, streams[CONTEXTS].size() - 100);
      source.push_close(handles[CONTEXTS], sequences[CONTEXTS] + 32'(streams[CONTEXTS].size()));
      wait_sent(2000);
      wait_records(2000);
      if (model.counters[lane].no_context != 1)
        bench_fail("exhaustion case did not refuse the flow beyond CONTEXTS in the reference");

      // closing one flow early lets a new one in
      source.push_close(handles[0], sequences[0] + 32'(100));
      handles[CONTEXTS + 1] = source.new_handle(lane);
      sequences[CONTEXTS + 1] = random_word();
      streams[CONTEXTS + 1] = realistic_hello(420, 1);
      source.push_flow(handles[CONTEXTS + 1], sequences[CONTEXTS + 1], streams[CONTEXTS + 1],
                cut(streams[CONTEXTS + 1].size(), 1460), 1);
      for (int i = 1; i < CONTEXTS; i++) begin
        source.push_piece(handles[i], sequences[i], streams[i], 100, streams[i].size() - 100);
        source.push_close(handles[i], sequences[i] + 32'(streams[i].size()));
      end
      drain(4000);
    end

    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // an open on the handle of an unfinished flow closes that flow first, with or without its record out
    section = "open on a live handle";
    for (int variant = 0; variant < 2; variant++) begin
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      logic [31:0] second_sequence = random_word();
      byte_queue_t first_stream = realistic_hello(400, 1);
      byte_queue_t second_stream = realistic_hello(420, 1);
      source.push_open(handle, first_sequence);
      if (variant == 0)
        source.push_piece(handle, first_sequence, first_stream, 0, 90);
      else
        source.push_pieces(handle, first_sequence, first_stream, cut(first_stream.size(), 1460));
      source.push_idle(20);
      source.push_flow(handle, second_sequence, second_stream, cut(second_stream.size(), 300), 1);
      drain(3000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // close right behind the last data beat, in order and after a gap
    section = "close behind data";
    for (int i = 0; i < 4; i++) begin
      byte_queue_t stream = realistic_hello(480, 1 + i % 2);
      logic [15:0] handle = source.new_handle(i < 2 ? lane : -1);
      logic [31:0] first_sequence = random_word();
      source.push_open(handle, first_sequence);
      if (i % 2 == 0)
        source.push_pieces(handle, first_sequence, stream, cut(stream.size(), 1460));
      else begin
        source.push_piece(handle, first_sequence, stream, 40, stream.size() - 40);
        source.push_piece(handle, first_sequence, stream, 0, 40);
      end
      source.push_close(handle, first_sequence + 32'(stream.size()));
    end
    drain(3000);

    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // a new open while a finished flow's record waits to leave
    section = "open while a record waits";
    begin
      logic [15:0] handles[CONTEXTS + 1];
      logic [31:0] sequences[CONTEXTS + 1];
      byte_queue_t streams[CONTEXTS + 1];
      ready_mode = READY_NEVER;
      for (int i = 0; i < CONTEXTS + 1; i++) begin
        handles[i] = source.new_handle(lane);
        sequences[i] = random_word();
        streams[i] = realistic_hello(400, 1);
      end
      for (int i = 0; i < CONTEXTS - 1; i++) begin
        source.push_open(handles[i], sequences[i]);
        source.push_piece(handles[i], sequences[i], streams[i], 0, 64);
      end
      source.push_flow(handles[CONTEXTS - 1], sequences[CONTEXTS - 1], streams[CONTEXTS - 1],
                cut(streams[CONTEXTS - 1].size(), 1460), 1);
      wait_sent(2000);
      core_wait(100);
      source.push_flow(handles[CONTEXTS], sequences[CONTEXTS], streams[CONTEXTS], cut(streams[CONTEXTS].size(), 1460), 1);
      core_wait(200);
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < CONTEXTS - 1; i++) begin
        source.push_piece(handles[i], sequences[i], streams[i], 64, streams[i].size() - 64);
        source.push_close(handles[i], sequences[i] + 32'(streams[i].size()));
      end
      drain(4000);
      if (model.counters[lane].no_context != 1)
        bench_fail("reference refused a flow while a finished one waited to leave");
    end

    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);

    // timeouts of flows with held bytes, then reuse of their contexts
    section = "timeout with held bytes";
    begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      logic [31:0] timeout_value;
      reg_write(REG_IDLE_TIMEOUT, 2);
      reg_read(REG_IDLE_TIMEOUT, timeout_value);
      if (timeout_value[15:0] !== 16'd2)
        bench_fail($sformatf("IDLE_TIMEOUT reads %08x after writing 2", timeout_value));
      core_wait(20);
      for (int i = 0; i < CONTEXTS; i++) begin
        byte_queue_t stream = realistic_hello(400, 1);
        handles[i] = source.new_handle(lane);
        sequences[i] = {16'(random_word()), 16'h0100};
        source.push_open(handles[i], sequences[i]);
        if (i % 2 == 1)
          source.push_piece(handles[i], sequences[i], stream, 0, 20);
        source.push_piece(handles[i], sequences[i], stream, 64, 300);
      end
      wait_sent(2000);
      core_wait(700);
      model.expire(core_cycle, 600);
      wait_records(2000);

      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
      section = "reuse after timeout";

      // a longer timeout while the contexts are reused, so that none of the new flows can time out
      reg_write(REG_IDLE_TIMEOUT, 8);
      core_wait(20);
      for (int i = 0; i < CONTEXTS; i++) begin
        handles[i] = source.new_handle(lane);
        sequences[i] = {16'(random_word()), 16'h0100};
        streams[i] = realistic_hello(400, 1);
        source.push_open(handles[i], sequences[i]);
        source.push_piece(handles[i], sequences[i], streams[i], 0, 64);
      end
      source.push_idle(30);
      for (int i = 0; i < CONTEXTS; i++) begin
        source.push_piece(handles[i], sequences[i], streams[i], 64, streams[i].size() - 64);
        source.push_close(handles[i], sequences[i] + 32'(streams[i].size()));
      end
      drain(4000);

      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
      section = "timeout after the record";

      // a flow whose record has left times out without a second record
      begin
        byte_queue_t stream = realistic_hello(400, 1);
        logic [15:0] handle = source.new_handle(lane);
        logic [31:0] first_sequence = random_word();
        source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 0);
        drain(2000);
        core_wait(900);
        model.expire(core_cycle, 800);
        core_wait(50);
      end

      check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
      section = "timeout off";

      // timeout zero turns the timeout off
      reg_write(REG_IDLE_TIMEOUT, 0);
      core_wait(20);
      begin
        byte_queue_t stream = realistic_hello(400, 1);
        logic [15:0] handle = source.new_handle(lane);
        logic [31:0] first_sequence = random_word();
        source.push_open(handle, first_sequence);
        source.push_piece(handle, first_sequence, stream, 0, 100);
        wait_sent(500);
        core_wait(1500);
        source.push_piece(handle, first_sequence, stream, 100, stream.size() - 100);
        source.push_close(handle, first_sequence + 32'(stream.size()));
        drain(2000);
      end
      reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    end

    contexts_every_lane();

    model_cases_contexts();
    section = "";
    check_counters(CHECK_TOP | CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    model_case_timeout();

    // refused opens whose handles have bit 0 set, since the record of a refused flow carries the handle
    // through the queue entry alone
    section = "refused odd handles";
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      for (int c = 0; c < CONTEXTS; c++) begin
        handles[c] = source.new_handle(l);
        sequences[c] = random_word();
        streams[c] = realistic_hello(400, 1);
        source.push_open(handles[c], sequences[c]);
        source.push_piece(handles[c], sequences[c], streams[c], 0, 60);
      end
      for (int i = 0; i < 2; i++) begin
        logic [15:0] refused;
        do
          refused = source.new_handle(l);
        while (!refused[0]);
        source.push_open(refused, random_word());
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        source.push_piece(handles[c], sequences[c], streams[c], 60, streams[c].size() - 60);
        source.push_close(handles[c], sequences[c] + 32'(streams[c].size()));
      end
      drain(4000);
    end
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS);
    section = "";

    test_deadlock();
    model_case_reuse();
    model_case_held_flow();
    model_case_last_entry();
    model_case_divert();
    model_cases_timeout_ends();
    model_case_release();
  endtask

  // lane rate, interleaved and reordered flows
  function automatic workload_flow rate_flow(int lane, int smallest, int largest, bit reorder);
    workload_flow flow = new();
    hello_builder builder = new();
    int size = random_range(smallest, largest);
    builder.realistic(size - 9);
    builder.session_id_bytes = 32;
    builder.host = random_host(random_range(4, 31));
    flow.handle = source.new_handle(lane);
    flow.lane = lane;
    flow.first_sequence = random_word();
    flow.stream = builder.stream();
    flow.pieces = cut_random(flow.stream.size(), 32, 200);
    if (reorder)
      flow.pieces = shuffled(flow.pieces);
    flow.next_piece = 0;
    source.push_open(flow.handle, flow.first_sequence);
    return flow;
  endfunction

  // flows in flight into one lane, a segment of each in turn
  function automatic void build_rate_stream(int lane, int total, int flows_in_flight, int smallest, int largest,
                                            bit reorder);
    workload_flow active[$];
    int turn = 0;
    for (int i = 0; i < flows_in_flight; i++)
      active.push_back(rate_flow(lane, smallest, largest, reorder));
    while (active.size() > 0) begin
      int pick = turn % active.size();
      workload_flow flow = active[pick];
      turn++;
      source.push_piece(flow.handle, flow.first_sequence, flow.stream, flow.pieces[flow.next_piece].offset,
                        flow.pieces[flow.next_piece].length);
      flow.next_piece++;
      if (flow.next_piece == flow.pieces.size()) begin
        source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
        if (source.queue.size() < total)
          active[pick] = rate_flow(lane, smallest, largest, reorder);
        else
          active.delete(pick);
      end
    end
  endfunction

  // rate with seg_valid held high
  task automatic measure_rate(string what, output int tenths);
    longint stalls_before = stall_cycles;
    measure_cycles = 0;
    measure_beats = 0;
    measuring = 1;
    wait_sent(20000);
    measuring = 0;
    tenths = measure_cycles == 0 ? 0 : int'(measure_beats * 10000 / measure_cycles);
    $display("stream_rate: %s, %0d beats in %0d cycles, %0d stall cycles, %0d.%0d beats per 1000 cycles", what,
             measure_beats, measure_cycles, stall_cycles - stalls_before, tenths / 10, tenths % 10);
    wait_records(5000);
  endtask

  // one record: the fixed part with a 15-byte session ID and one suite, a name of 4 to 31 bytes and a padding
  // extension of 200 to 600 bytes, sent as bytes 0 to 95 and then segments of 32 to 200 bytes
  function automatic workload_flow padded_flow(int lane);
    workload_flow flow = new();
    piece_t first;
    piece_queue_t rest;
    flow.handle = source.new_handle(lane);
    flow.lane = lane;
    flow.first_sequence = random_word();
    flow.stream = plain_hello(15, 1, random_host(random_range(4, 31)), random_range(200, 600), 1);
    first.offset = 0;
    first.length = 96;
    flow.pieces = {first};
    rest = cut_random(flow.stream.size() - 96, 32, 200);
    if (rest.size() > 1 && rest[rest.size() - 1].length < 32) begin
      int tail = rest[rest.size() - 2].length + rest[rest.size() - 1].length;
      void'(rest.pop_back());
      if (tail <= 200)
        rest[rest.size() - 1].length = tail;
      else begin
        piece_t last;
        rest[rest.size() - 1].length = tail - 32;
        last.offset = rest[rest.size() - 1].offset + tail - 32;
        last.length = 32;
        rest.push_back(last);
      end
    end
    foreach (rest[i]) begin
      rest[i].offset += 96;
      flow.pieces.push_back(rest[i]);
    end
    flow.next_piece = 0;
    source.push_open(flow.handle, flow.first_sequence);
    return flow;
  endfunction

  // four flows in one lane, the next segment from a random one, and a new flow opened as each closes
  function automatic void build_padded_stream(int lane, int total);
    workload_flow active[$];
    for (int i = 0; i < 4; i++)
      active.push_back(padded_flow(lane));
    while (active.size() > 0) begin
      int pick = random_range(0, active.size() - 1);
      workload_flow flow = active[pick];
      source.push_piece(flow.handle, flow.first_sequence, flow.stream, flow.pieces[flow.next_piece].offset,
                        flow.pieces[flow.next_piece].length);
      flow.next_piece++;
      if (flow.next_piece == flow.pieces.size()) begin
        source.push_close(flow.handle, flow.first_sequence + 32'(flow.stream.size()));
        if (source.queue.size() < total)
          active[pick] = padded_flow(lane);
        else
          active.delete(pick);
      end
    end
  endfunction

  // each rate is drawn from several seeds, and its worst goes into a figure
  // every rate fails here below 1000
  task automatic test_stream_rate();
    int inorder_worst = 10000;
    int reorder_worst = 10000;
    int rate_beats = 1000;
    int padded_beats = 3000;
    int tenths;
    void'($value$plusargs("rate_beats=%d", rate_beats));
    ready_mode = READY_ALWAYS;

    // four in-order flows
    section = "interleaved in-order";
    for (int draw = 0; draw < section_seeds; draw++) begin
      int lane;
      section_seed(draw);
      lane = random_range(0, LANES - 1);
      build_rate_stream(lane, rate_beats, 4, 300, 700, 0);
      measure_rate($sformatf("interleaved in-order flows, seed %0d", seed + draw), tenths);
      if (tenths < 10000)
        bench_fail($sformatf("interleaved in-order flows, seed %0d: %0d.%0d beats per 1000 cycles, below 1000",
                             seed + draw, tenths / 10, tenths % 10));
      if (tenths < inorder_worst)
        inorder_worst = tenths;
    end
    section_seeds_done();
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    // reordered flows at the bound
    section = "reordered at the bound";
    for (int draw = 0; draw < section_seeds; draw++) begin
      int lane;
      section_seed(draw);
      lane = random_range(0, LANES - 1);
      build_rate_stream(lane, rate_beats, CONTEXTS / 2, 300, WINDOW_BYTES - 100, 1);
      measure_rate($sformatf("reordered flows at the bound, seed %0d", seed + draw), tenths);
      if (tenths < 10000)
        bench_fail($sformatf("reordered flows at the bound, seed %0d: %0d.%0d beats per 1000 cycles, below 1000",
                             seed + draw, tenths / 10, tenths % 10));
      if (tenths < reorder_worst)
        reorder_worst = tenths;
    end
    section_seeds_done();
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    // in-order flows with padding, in random order
    section = "padded in-order";
    void'($value$plusargs("padded_beats=%d", padded_beats));
    build_padded_stream(random_range(0, LANES - 1), padded_beats);
    measure_rate("padded in-order flows", tenths);
    if (tenths < 10000)
      bench_fail($sformatf("padded in-order flows: %0d.%0d beats per 1000 cycles, below 1000", tenths / 10,
                           tenths % 10));
    if (tenths < inorder_worst)
      inorder_worst = tenths;
    check_counters(CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);

    $display("stream_rate: worst %0d.%0d beats per 1000 cycles in order, %0d.%0d reordered", inorder_worst / 10,
             inorder_worst % 10, reorder_worst / 10, reorder_worst % 10);
    $display("FIGURE inorder_beats_per_kcycle %0d", inorder_worst / 10);
    $display("FIGURE reorder_beats_per_kcycle %0d", reorder_worst / 10);
    section = "";
  endtask

  // output back-pressure
  task automatic test_backpressure();
    longint cuts_before;
    model.pool_may_cut = 1;

    // random stalls under mixed traffic
    ready_mode = READY_BURSTS;
    ready_low_percent = 3;
    for (int i = 0; i < 60; i++) begin
      hello_builder builder = new();
      byte_queue_t stream;
      piece_queue_t pieces;
      builder.realistic(random_range(300, 480));
      builder.host = random_host(random_range(4, 120));
      stream = builder.stream();
      pieces = cut_random(stream.size(), 40, 400);
      if (random_chance(30))
        pieces = shuffled(pieces);
      source.push_flow(source.new_handle(-1), random_word(), stream, pieces, 1);
    end
    wait_sent(30000);
    ready_mode = READY_ALWAYS;
    wait_records(5000);

    // long names held back by a stalled output
    cuts_before = model.pool_cuts;
    ready_mode = READY_NEVER;
    for (int i = 0; i < 24; i++) begin
      hello_builder builder = new();
      builder.realistic(random_range(300, 400));
      builder.with_ech = 0;
      builder.host = random_host(i % 3 == 0 ? random_range(4, 32) : 253);
      send_hello_flow(i % LANES, builder.stream(), 1460);
    end
    core_wait(3000);
    ready_mode = READY_ALWAYS;
    drain(20000);
    $display("backpressure: %0d names cut for lack of name words", model.pool_cuts - cuts_before);

    // the name pool runs out: with the output stopped, whole flows with 253-byte names take their own word
    // and seven pool words each, one flow after another, so the flow that finds the pool empty keeps its own
    // word and the pool words left, and its record is marked truncated
    section = "name pool empty";
    begin
      int whole_names = POOL_WORDS / 7;
      longint cuts = model.pool_cuts;
      model.pool_may_cut = 0;
      ready_mode = READY_NEVER;
      for (int i = 0; i <= whole_names; i++) begin
        hello_builder builder = new();
        builder.realistic(random_range(300, 400));
        builder.with_ech = 0;
        builder.host = random_host(253);
        if (i == whole_names) begin
          model.pool_may_cut = 1;
          model.pool_cut_bytes = ROW_BYTES * (1 + POOL_WORDS - 7 * whole_names);
        end
        send_hello_flow(i % LANES, builder.stream(), 1460);
        wait_sent(3000);
        core_wait(200);
      end
      model.pool_cut_bytes = -1;
      ready_mode = READY_ALWAYS;
      drain(10000);
      if (model.pool_cuts != cuts + 1)
        bench_fail($sformatf("%0d names cut with %0d pool words, expected the last of %0d", model.pool_cuts - cuts,
                             POOL_WORDS, whole_names + 1));
    end
    section = "";

    // names on two lanes in the same cycle
    for (int pair = 0; pair < 12; pair++) begin
      hello_builder first_builder = new();
      hello_builder second_builder = new();
      byte_queue_t first_stream;
      byte_queue_t second_stream;
      int first_lane = pair % LANES;
      int second_lane = (pair + 1 + pair / LANES) % LANES;
      logic [15:0] first_handle = source.new_handle(first_lane);
      logic [15:0] second_handle = source.new_handle(second_lane);
      logic [31:0] first_sequence = random_word();
      logic [31:0] second_sequence = random_word();
      first_builder.realistic(400);
      first_builder.with_ech = 0;
      first_builder.shuffle = 0;
      second_builder.realistic(400);
      second_builder.with_ech = 0;
      second_builder.shuffle = 0;
      second_builder.host = random_host(first_builder.host.size());
      if (pair % 3 == 1)
        second_builder.record_bytes.push_back(100);
      if (pair % 3 == 2) begin
        second_builder.record_bytes.push_back(60);
        second_builder.record_bytes.push_back(60);
      end
      first_stream = first_builder.stream();
      second_stream = second_builder.stream();
      source.push_open(first_handle, first_sequence);
      source.push_open(second_handle, second_sequence);
      for (int position = 0; position < first_stream.size() || position < second_stream.size(); position += BEAT_BYTES) begin
        if (position < first_stream.size())
          source.push_raw(source.side_word(first_handle, first_sequence + 32'(position),
                             (first_stream.size() - position < BEAT_BYTES) ? first_stream.size() - position : BEAT_BYTES,
                             1, 1, 0, 0),
                   source.beat_bytes(first_stream, position, BEAT_BYTES));
        if (position < second_stream.size())
          source.push_raw(source.side_word(second_handle, second_sequence + 32'(position),
                             (second_stream.size() - position < BEAT_BYTES) ? second_stream.size() - position : BEAT_BYTES,
                             1, 1, 0, 0),
                   source.beat_bytes(second_stream, position, BEAT_BYTES));
      end
      source.push_close(first_handle, first_sequence + 32'(first_stream.size()));
      source.push_close(second_handle, second_sequence + 32'(second_stream.size()));
    end
    drain(5000);
    check_counters(CHECK_TOP | CHECK_FLOWS | CHECK_CONFLICTS);

    // a timeout right behind a flow's data in the in-order queue: records of the other lanes fill the
    // record queue, two records hold the name unit of the lane, so its walker stops while the flow times out;
    // counters are not read after it, because the timeout may fall between any two beats
    section = "timeout behind a stopped walker";
    begin
      int lane = random_range(0, LANES - 1);
      byte_queue_t stream = realistic_hello(400, 1);
      logic [15:0] handle = source.new_handle(lane);
      logic [31:0] first_sequence = random_word();
      reg_write(REG_IDLE_TIMEOUT, 1);
      core_wait(80);
      model.track_timeouts = 1;
      ready_mode = READY_NEVER;
      for (int i = 0; i < 9; i++) begin
        hello_builder builder = new();
        builder.realistic(300);
        builder.host = random_host(random_range(4, 30));
        send_hello_flow((lane + 1 + i % (LANES - 1)) % LANES, builder.stream(), 1460);
      end
      for (int i = 0; i < 2; i++) begin
        hello_builder builder = new();
        builder.realistic(300);
        builder.host = random_host(random_range(4, 30));
        send_hello_flow(lane, builder.stream(), 1460);
      end
      wait_sent(3000);
      core_wait(100);
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, 100);
      wait_sent(500);
      core_wait(400);
      model.expire(core_cycle, 300);
      ready_mode = READY_ALWAYS;
      wait_records(5000);
      model.track_timeouts = 0;
      reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    end

    // a flow whose record has left is closed while the lane's walker is stopped as above, and a new flow
    // opens on the lane at once; every other context holds an unfinished flow, so the open must wait until
    // the walker has passed the close, and two of those flows finish their hellos to stop the walker
    section = "open behind a stopped walker";
    for (int c = 0; c < CONTEXTS; c++) begin
      int l = c % LANES;
      int finished = 0;
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      for (int k = 0; k < CONTEXTS; k++) begin
        hello_builder builder = new();
        builder.realistic(300);
        builder.with_ech = 0;
        builder.host = random_host(random_range(4, 30));
        handles[k] = source.new_handle(l);
        sequences[k] = random_word();
        streams[k] = builder.stream();
      end
      ready_mode = READY_ALWAYS;
      for (int k = 0; k < CONTEXTS; k++) begin
        source.push_open(handles[k], sequences[k]);
        source.push_piece(handles[k], sequences[k], streams[k], 0, k == c ? streams[k].size() : 40);
      end
      wait_sent(3000);
      core_wait(300);
      ready_mode = READY_NEVER;
      for (int i = 0; i < 9; i++) begin
        hello_builder builder = new();
        builder.realistic(300);
        builder.host = random_host(random_range(4, 30));
        send_hello_flow((l + 1 + i % (LANES - 1)) % LANES, builder.stream(), 1460);
      end
      for (int k = 0; k < CONTEXTS; k++)
        if (k != c && finished < 2) begin
          source.push_piece(handles[k], sequences[k], streams[k], 40, streams[k].size() - 40);
          finished++;
        end
      wait_sent(3000);
      core_wait(100);
      source.push_close(handles[c], sequences[c] + 32'(streams[c].size()));
      begin
        hello_builder builder = new();
        builder.realistic(300);
        builder.host = random_host(random_range(4, 30));
        send_hello_flow(l, builder.stream(), 1460);
      end
      wait_sent(3000);
      core_wait(100);
      ready_mode = READY_ALWAYS;
      finished = 0;
      for (int k = 0; k < CONTEXTS; k++)
        if (k != c) begin
          if (finished >= 2)
            source.push_piece(handles[k], sequences[k], streams[k], 40, streams[k].size() - 40);
          source.push_close(handles[k], sequences[k] + 32'(streams[k].size()));
          finished++;
        end
      drain(5000);
    end
    section = "";

    // records committed back to back behind a stalled output
    // the other lanes' records fill the record queue, and every context of one lane then gets a hello whose
    // last beat waits until all the others are sent, so the walker commits records on consecutive entries and,
    // with the output running slowly, stops and starts again between them. the hellos take turns to end in an
    // extension that runs past the handshake, to have no extension block and to be whole
    section = "records back to back behind a stalled output";
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      byte_queue_t streams[CONTEXTS];
      int last_at[CONTEXTS];
      ready_mode = READY_NEVER;
      for (int i = 0; i < 9; i++) begin
        hello_builder builder = new();
        builder.realistic(300);
        builder.host = random_host(random_range(4, 30));
        send_hello_flow((lane + 1 + i % (LANES - 1)) % LANES, builder.stream(), 1460);
      end
      wait_sent(3000);
      core_wait(100);
      for (int k = 0; k < CONTEXTS; k++) begin
        hello_builder builder = new();
        int kind = (k + lane) % 3;
        builder.realistic(random_range(200, 320));
        builder.with_ech = 0;
        builder.host = random_host(random_range(4, 32));
        if (kind == 0)
          builder.overrun = OVERRUN_EXTENSION;
        if (kind == 1)
          builder.with_extensions = 0;
        streams[k] = builder.stream();
        if (walk(streams[k]).overrun != (kind == 0))
          bench_fail($sformatf("reference walk of hello %0d on lane %0d sees overrun %0b", k, lane,
                               walk(streams[k]).overrun));
        last_at[k] = (streams[k].size() - 1) / BEAT_BYTES * BEAT_BYTES;
        handles[k] = source.new_handle(lane);
        sequences[k] = random_word();
        source.push_open(handles[k], sequences[k]);
        source.push_piece(handles[k], sequences[k], streams[k], 0, last_at[k]);
      end
      for (int k = 0; k < CONTEXTS; k++)
        source.push_piece(handles[k], sequences[k], streams[k], last_at[k], streams[k].size() - last_at[k]);
      for (int k = 0; k < CONTEXTS; k++)
        source.push_close(handles[k], sequences[k] + 32'(streams[k].size()));
      wait_sent(3000);
      core_wait(100);
      ready_mode = READY_RANDOM;
      ready_low_percent = 70;
      wait_records(6000);
      ready_mode = READY_ALWAYS;
      drain(3000);
    end
    section = "";

    model_case_full_buffer();
    record_behind_name_word();
  endtask

  // A record of lane 1 without a name reaches the idle store as lane 0's first name word does, so that the
  // word can take the port first and the record waits a cycle at the head of its result buffer. The last
  // beat of lane 1's hello is placed before each beat of lane 0's in turn to make the two meet. Three lane 1
  // flows with short names follow each time, so that the entry behind the record once held a record that
  // passes its word straight to the output.
  task automatic record_behind_name_word();
    section = "record behind a name word";
    ready_mode = READY_ALWAYS;
    for (int place = 0; place < 12; place++) begin
      hello_builder builder = new();
      byte_queue_t plain;
      byte_queue_t named = placed_hello(100, 0, 300);
      logic [15:0] plain_handle = source.new_handle(1);
      logic [15:0] named_handle = source.new_handle(0);
      logic [31:0] plain_first = random_word() & ~32'(ROW_BYTES - 1);
      logic [31:0] named_first = random_word() & ~32'(ROW_BYTES - 1);
      int plain_last;
      builder.realistic(200);
      builder.with_name = 0;
      plain = builder.stream();
      plain_last = (plain.size() - 1) / BEAT_BYTES * BEAT_BYTES;
      source.push_open(plain_handle, plain_first);
      source.push_piece(plain_handle, plain_first, plain, 0, plain_last);
      source.push_open(named_handle, named_first);
      for (int position = 0; position < named.size(); position += BEAT_BYTES) begin
        if (position == place * BEAT_BYTES) begin
          source.push_piece(plain_handle, plain_first, plain, plain_last, plain.size() - plain_last);
          source.push_close(plain_handle, plain_first + 32'(plain.size()));
        end
        source.push_piece(named_handle, named_first, named, position,
                          named.size() - position < BEAT_BYTES ? named.size() - position : BEAT_BYTES);
      end
      if (place * BEAT_BYTES >= named.size()) begin
        source.push_piece(plain_handle, plain_first, plain, plain_last, plain.size() - plain_last);
        source.push_close(plain_handle, plain_first + 32'(plain.size()));
      end
      source.push_close(named_handle, named_first + 32'(named.size()));
      drain(3000);
      for (int k = 0; k < 3; k++) begin
        hello_builder short_builder = new();
        short_builder.realistic(200);
        short_builder.host = random_host(random_range(4, 30));
        send_hello_flow(1, short_builder.stream(), 1460);
      end
      drain(3000);
    end
    check_counters(CHECK_TOP | CHECK_FLOWS | CHECK_CONFLICTS);
    section = "";
  endtask

  // stream rule breaks and unknown handles
  task automatic test_rules();
    int lane = random_range(0, LANES - 1);
    byte_queue_t stream;
    logic [15:0] handle;
    logic [31:0] first_sequence;
    ready_mode = READY_ALWAYS;

    // reserved bits and bad lengths on control beats
    handle = source.new_handle(lane);
    first_sequence = random_word();
    stream = realistic_hello(420, 1);
    source.push_raw(source.side_word(handle, first_sequence, 0, 1, 1, 1, 0) | (64'h1 << 60), source.noise_data());
    source.push_raw(source.side_word(handle, first_sequence, 4, 1, 1, 1, 0), source.noise_data());
    source.push_raw(source.side_word(handle, first_sequence, 0, 1, 0, 1, 0), source.noise_data());
    source.push_raw(source.side_word(handle, first_sequence, 0, 1, 1, 1, 1), source.noise_data());
    source.push_raw(source.side_word(handle, first_sequence, 0, 0, 1, 1, 0), source.noise_data());
    source.push_piece(handle, first_sequence, stream, 0, 64);
    source.push_open(handle, first_sequence);
    source.push_pieces(handle, first_sequence, stream, cut(stream.size(), 1460));
    source.push_raw(source.side_word(handle, first_sequence, 0, 1, 0, 0, 1), source.noise_data());
    source.push_close(handle, first_sequence + 32'(stream.size()));
    drain(3000);
    if (model.counters[lane].opens != 1)
      bench_fail("reference opened the rule-break flow more than once");

    // breaks inside data segments, each followed by the good copy
    for (int variant = 0; variant < 8; variant++) begin
      handle = source.new_handle(variant % 2 == 0 ? lane : -1);
      first_sequence = random_word();
      stream = realistic_hello(440, 1);
      source.push_open(handle, first_sequence);
      case (variant)
        0: begin
          source.push_piece(handle, first_sequence, stream, 0, 64);
          source.push_raw(source.side_word(handle, first_sequence + 64, 32, 1, 0, 0, 0), source.beat_bytes(stream, 64, 32));
          source.push_raw(source.side_word(handle, first_sequence + 80, 32, 0, 0, 0, 0), source.beat_bytes(stream, 80, 32));
          source.push_raw(source.side_word(handle, first_sequence + 112, 32, 0, 1, 0, 0), source.beat_bytes(stream, 112, 32));
        end
        1: begin
          source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle, first_sequence + 32, 20, 0, 0, 0, 0), source.beat_bytes(stream, 32, 20));
          source.push_raw(source.side_word(handle, first_sequence + 64, 32, 0, 1, 0, 0), source.beat_bytes(stream, 64, 32));
        end
        2: begin
          source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle ^ 16'h0100, first_sequence + 32, 10, 0, 1, 0, 0), source.beat_bytes(stream, 32, 10));
        end
        3: begin
          source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0) | (64'h1 << 63), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle, first_sequence + 32, 32, 0, 1, 0, 0), source.beat_bytes(stream, 32, 32));
        end
        4: begin
          source.push_raw(source.side_word(handle, first_sequence, 33, 1, 1, 0, 0), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle, first_sequence, 0, 1, 1, 0, 0), source.beat_bytes(stream, 0, 32));
        end
        5: begin
          source.push_raw(source.side_word(handle, first_sequence + 32, 32, 0, 1, 0, 0), source.beat_bytes(stream, 32, 32));
          source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle, first_sequence + 32, 32, 1, 1, 0, 0), source.beat_bytes(stream, 32, 32));
        end
        6: begin
          source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle, first_sequence + 32, 32, 0, 0, 0, 0), source.beat_bytes(stream, 32, 32));
          source.push_raw(source.side_word(handle, first_sequence + 64, 32, 0, 0, 0, 1), source.beat_bytes(stream, 64, 32));
          source.push_raw(source.side_word(handle, first_sequence + 96, 32, 0, 1, 0, 0), source.beat_bytes(stream, 96, 32));
        end
        7: begin
          source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0), source.beat_bytes(stream, 0, 32));
          source.push_raw(source.side_word(handle, first_sequence + 32, 32, 0, 1, 0, 0) | (64'h1 << 58), source.beat_bytes(stream, 32, 32));
          source.push_raw(source.side_word(handle, first_sequence + 64, 32, 0, 1, 0, 0), source.beat_bytes(stream, 64, 32));
        end
      endcase
      source.push_pieces(handle, first_sequence, stream, cut(stream.size(), 400));
      source.push_close(handle, first_sequence + 32'(stream.size()));
    end
    drain(4000);

    // a segment that is still open when the next one starts
    handle = source.new_handle(lane);
    first_sequence = random_word();
    stream = realistic_hello(420, 1);
    source.push_open(handle, first_sequence);
    source.push_raw(source.side_word(handle, first_sequence, 32, 1, 0, 0, 0), source.beat_bytes(stream, 0, 32));
    source.push_raw(source.side_word(handle, first_sequence + 32, 32, 0, 0, 0, 0), source.beat_bytes(stream, 32, 32));
    source.push_pieces(handle, first_sequence, stream, cut(stream.size(), 300));
    source.push_close(handle, first_sequence + 32'(stream.size()));
    drain(3000);

    // a 280-beat segment passes through the staging ring
    begin
      hello_builder builder = new();
      byte_queue_t long_stream;
      builder.realistic(480);
      long_stream = builder.stream();
      while (long_stream.size() < 280 * BEAT_BYTES)
        long_stream.push_back(8'(random_word()));
      handle = source.new_handle(lane);
      first_sequence = random_word();
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, long_stream, 0, 280 * BEAT_BYTES);
      source.push_close(handle, first_sequence + 32'(280 * BEAT_BYTES));
      source.push_flow(source.new_handle(-1), random_word(), stream, cut(stream.size(), 200), 1);
      drain(4000);
    end

    // unknown handles
    for (int i = 0; i < 6; i++) begin
      handle = source.new_handle(i % LANES);
      source.push_piece(handle, random_word(), stream, 0, 100);
      source.push_close(handle, random_word());
    end
    drain(2000);

    check_counters(CHECK_TOP | CHECK_FLOWS | CHECK_CONFLICTS | CHECK_BYTES);
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] data;
    logic error;
    ready_mode = READY_ALWAYS;

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_SCRATCH, 0, "SCRATCH after reset");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value = random_word();
      reg_write(REG_SCRATCH, value);
      reg_expect(REG_SCRATCH, value, "SCRATCH");
    end
    reg_expect(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, "IDLE_TIMEOUT after reset");
    reg_write(REG_IDLE_TIMEOUT, 32'h0000_1234);
    reg_expect(REG_IDLE_TIMEOUT, 32'h0000_1234, "IDLE_TIMEOUT");
    core_wait(20);
    for (int l = 0; l < LANES; l++)
      reg_expect(lane_register(l, LREG_TIMEOUT), 32'h0000_1234, $sformatf("lane %0d TIMEOUT", l));
    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS before BIST");
    reg_expect(REG_BIST_FAIL0, 0, "BIST_FAIL0 before BIST");
    reg_expect(REG_BIST_FAIL1, 0, "BIST_FAIL1 before BIST");

    // unmapped addresses read zero and ignore writes
    begin
      logic [11:0] unmapped[4] = '{12'h00c, 12'h03c, 12'h0fc, 12'hffc};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hffff_ffff);
        reg_expect(unmapped[i], 0, $sformatf("unmapped %03x", unmapped[i]));
      end
    end

    // lane words 11 to 15 read zero, and lane words are read only
    for (int l = 0; l < LANES; l++) begin
      for (int word = 11; word < 16; word++)
        reg_expect(lane_register(l, 6'(word)), 0, $sformatf("lane %0d word %0d", l, word));
      reg_write(lane_register(l, LREG_TIMEOUT), 32'h0000_0077);
      reg_write(lane_register(l, 6'(15)), 32'hffff_ffff);
      core_wait(20);
      reg_expect(lane_register(l, LREG_TIMEOUT), IDLE_TIMEOUT_RESET, $sformatf("lane %0d TIMEOUT after a direct write", l));
      reg_expect(lane_register(l, 6'(15)), 0, $sformatf("lane %0d word 15 after a write", l));
    end

    // sizes other than a word are refused
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb_requests = {};
      ahb_requests.push_back(request(0, REG_SCRATCH, 0));
      ahb_requests[0].size = 3'(size);
      ahb_requests.push_back(request(1, REG_SCRATCH, 32'hdead_beef));
      ahb_requests[1].size = 3'(size);
      ahb_requests.push_back(request(1, REG_IDLE_TIMEOUT, 32'h0000_0077));
      ahb_requests[2].size = 3'(size);
      ahb_run();
      foreach (ahb_error[i])
        if (ahb_error[i] !== 1'b1)
          bench_fail($sformatf("access of size %0d was not refused", size));
    end
    reg_expect(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, "IDLE_TIMEOUT after refused writes");

    // traffic for the counters
    for (int i = 0; i < 12; i++) begin
      byte_queue_t stream = realistic_hello(random_range(380, 480), 1 + i % 2);
      source.push_flow(source.new_handle(-1), random_word(), stream, cut(stream.size(), 300), 1);
    end
    source.push_raw(source.side_word(16'h0, 32'h0, 0, 0, 1, 0, 0), source.noise_data());
    source.push_piece(source.new_handle(-1), random_word(), realistic_hello(300, 1), 0, 70);

    // delivered bytes sent again on every lane after a quiet spell, so that BYTES_BELOW is exact
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handle = source.new_handle(l);
      logic [31:0] first_sequence = random_word();
      byte_queue_t stream = realistic_hello(300, 1);
      source.push_open(handle, first_sequence);
      source.push_piece(handle, first_sequence, stream, 0, 100);
      source.push_idle(80);
      source.push_piece(handle, first_sequence, stream, 0, 64 + 8 * l);
      source.push_piece(handle, first_sequence, stream, 90, 40);
      source.push_piece(handle, first_sequence, stream, 130, stream.size() - 130);
      source.push_close(handle, first_sequence + 32'(stream.size()));
    end
    drain(4000);
    check_counters(CHECK_TOP | CHECK_FLOWS | CHECK_BYTES | CHECK_CONFLICTS | CHECK_BELOW);
    reg_write(REG_SEG_BEATS, 0);
    reg_write(REG_RECORDS_OUT, 0);
    reg_write(lane_register(0, LREG_BEATS), 0);
    check_counters(CHECK_TOP | CHECK_FLOWS);

    // pipelined transfers mixed with another slave's wait states and idle cycles
    begin
      logic [31:0] values[4];
      foreach (values[i])
        values[i] = random_word();
      ahb_requests = {};
      ahb_requests.push_back(request(1, REG_SCRATCH, values[0]));
      ahb_requests.push_back(request(0, REG_SCRATCH, 0));
      ahb_requests.push_back(request(1, REG_SCRATCH, values[1]));
      ahb_requests.push_back(request(0, REG_ID, 0));
      ahb_requests[3].select = 1'b0;
      ahb_requests[3].waits = 3;
      ahb_requests.push_back(request(0, REG_SCRATCH, 0));
      ahb_requests.push_back(request(1, REG_IDLE_TIMEOUT, 32'h0000_0321));
      ahb_requests.push_back(request(0, REG_IDLE_TIMEOUT, 0));
      ahb_requests.push_back(request(0, REG_ID, 0));
      ahb_requests[7].trans = TRANS_IDLE;
      ahb_requests.push_back(request(1, REG_SCRATCH, values[2]));
      ahb_requests[8].select = 1'b0;
      ahb_requests[8].waits = 2;
      ahb_requests.push_back(request(0, REG_SCRATCH, 0));
      ahb_requests.push_back(request(0, REG_SEG_BEATS, 0));
      ahb_requests[10].burst = 3'b011;
      ahb_requests.push_back(request(0, REG_RULE_DROPS, 0));
      ahb_requests[11].trans = TRANS_SEQ;
      ahb_requests[11].burst = 3'b011;
      ahb_requests.push_back(request(0, REG_RECORDS_OUT, 0));
      ahb_requests[12].trans = TRANS_SEQ;
      ahb_requests[12].burst = 3'b011;
      ahb_requests.push_back(request(0, REG_NAMES_TRUNCATED, 0));
      ahb_requests[13].trans = TRANS_SEQ;
      ahb_requests[13].burst = 3'b011;
      ahb_run();
      if (ahb_rdata[1] !== values[0])
        bench_fail($sformatf("pipelined SCRATCH read %08x, expected %08x", ahb_rdata[1], values[0]));
      if (ahb_rdata[4] !== values[1])
        bench_fail($sformatf("SCRATCH read behind another slave's wait states %08x, expected %08x", ahb_rdata[4], values[1]));
      if (ahb_rdata[6] !== 32'h0000_0321)
        bench_fail($sformatf("pipelined IDLE_TIMEOUT read %08x", ahb_rdata[6]));
      if (ahb_rdata[9] !== values[1])
        bench_fail($sformatf("SCRATCH took a write addressed to another slave (%08x)", ahb_rdata[9]));
      if (ahb_rdata[10] !== model.seg_beats[31:0] || ahb_rdata[11] !== model.rule_drops[31:0]
          || ahb_rdata[12] !== model.records_out[31:0] || ahb_rdata[13] !== model.names_cut[31:0])
        bench_fail("counter burst reads differ from the reference");
      foreach (ahb_error[i])
        if (ahb_requests[i].select && ahb_requests[i].trans[1] && ahb_error[i] !== 1'b0)
          bench_fail($sformatf("pipelined transfer %0d was refused", i));
      reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    end

    // CORE_STATE with the core running
    reg_expect(REG_CORE_STATE, 1, "CORE_STATE with the core running");
    ahb_access(0, REG_BIST_CYCLES, 0, data, error);
    if (error !== 1'b0 || data !== 0)
      bench_fail($sformatf("BIST_CYCLES before BIST reads %08x response %b", data, error));
  endtask

  // resets
  logic [31:0] timeout_value = IDLE_TIMEOUT_RESET;

  // no port takes a transfer while the logic behind it is in reset, which lasts until the second rising
  // edge after the pin rises; each port is sampled just before the edges that could take a transfer
  initial begin : core_ports_in_reset
    int edges_up = 2;
    forever begin
      @(negedge core_clk);
      #(real'(core_low_ps - 20) / 1000.0);
      if (core_rst_n !== 1'b1)
        edges_up = 0;
      else if (edges_up < 2) begin
        edges_up++;
        if (core_cycle > 4 && (seg_ready !== 1'b0 || name_valid !== 1'b0))
          bench_fail($sformatf("seg_ready %b name_valid %b at core edge %0d after core_rst_n rises", seg_ready,
                               name_valid, edges_up));
      end
    end
  end

  initial begin : fabric_ports_in_reset
    int edges_up = 2;
    forever begin
      @(negedge hclk);
      #0.98;
      if (hresetn !== 1'b1) begin
        edges_up = 0;
        if (hclk_cycle > 4 && hreadyout !== 1'b0)
          bench_fail("hreadyout is high while hresetn is low");
      end else if (edges_up < 2) begin
        edges_up++;
        if (hclk_cycle > 4 && hreadyout !== 1'b0)
          bench_fail($sformatf("hreadyout is high at hclk edge %0d after hresetn rises", edges_up));
      end
    end
  end

  always @(negedge hresetn) begin
    #0.05;
    if (hclk_cycle > 4 && hreadyout !== 1'b0)
      bench_fail("hreadyout does not fall with hresetn");
  end

  task automatic fabric_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) begin
      @(negedge hclk);
      hsel = source.noise_word() & 1;
      htrans = 2'(source.noise_word());
      haddr = source.noise_word();
      hwrite = source.noise_word() & 1;
      hwdata = source.noise_word();
    end
    ahb_idle_bus();
    hresetn = 1'b1;
    fabric_release = $realtime;
    fabric_release_cycle = hclk_cycle;
  endtask

  task automatic traffic_burst(int flows);
    for (int i = 0; i < flows; i++) begin
      byte_queue_t stream = realistic_hello(random_range(380, 480), 1 + i % 2);
      piece_queue_t pieces = cut_random(stream.size(), 40, 300);
      if (i % 3 == 0)
        pieces = shuffled(pieces);
      source.push_flow(source.new_handle(-1), random_word(), stream, pieces, 1);
    end
  endtask

  // an access to a core register while a reset lands in a chosen cycle of the transfer, counted in rising
  // edges of core_clk for a core reset alone and of hclk otherwise from the address phase on, and the
  // chosen time after that edge
  task automatic reset_during_transfer(bit core_side, bit fabric_side, bit write, int cycle, int delay_ps);
    logic [31:0] value = {16'h0, 16'(random_word())};
    logic [31:0] previous = timeout_value;
    logic [31:0] data;
    logic [31:0] after;
    logic error;
    bit core_hit = 0;
    bit fabric_hit = 0;
    bit aborted = 0;
    fork
      begin
        ahb_access(write, REG_IDLE_TIMEOUT, value, data, error);
        aborted = ahb_aborted;
      end
      begin
        wait (ahb_busy && hsel === 1'b1);
        if (core_side && !fabric_side)
          repeat (cycle)
            @(posedge core_clk);
        else
          repeat (cycle)
            @(posedge hclk);
        #(real'(delay_ps) / 1000.0);

        // asserted between edges, so one more edge keeps each reset at least its minimum length
        fork
          if (core_side) begin
            core_hit = 1;
            assert_core_reset();
            hold_core_reset(CORE_RESET_CYCLES + 1);
          end
          if (fabric_side) begin
            fabric_hit = 1;
            hresetn = 1'b0;
            repeat (FABRIC_RESET_CYCLES + 1)
              @(negedge hclk);
            hresetn = 1'b1;
            fabric_release_cycle = hclk_cycle;
          end
        join
      end
    join
    if (!aborted && error === 1'b0 && !write && data !== previous)
      bench_fail($sformatf("IDLE_TIMEOUT read %08x with a reset in cycle %0d of the transfer, expected %08x",
                           data, cycle, previous));
    if (!aborted && !core_hit && error !== 1'b0)
      bench_fail($sformatf("transfer refused with no core reset (cycle %0d)", cycle));
    hclk_wait(4);
    wait_core_ready();
    if (core_hit)
      expect_core_state();

    // a write lands whole or not at all, and never after a core reset
    reg_read(REG_IDLE_TIMEOUT, after);
    if (core_hit)
      timeout_value = IDLE_TIMEOUT_RESET;
    else if (write && aborted) begin
      if (after === value)
        timeout_value = value;
    end else if (write)
      timeout_value = value;
    if (after !== timeout_value)
      bench_fail($sformatf("IDLE_TIMEOUT reads %08x after a %s reset in cycle %0d of a %s, expected %08x", after,
                           core_hit ? (fabric_hit ? "core and fabric" : "core") : "fabric", cycle,
                           write ? "write" : "read", timeout_value));
    if (fabric_hit)
      reg_expect(REG_SCRATCH, 0, "SCRATCH after fabric reset");
  endtask

  // hclk cycles that one access to a core register takes
  task automatic transfer_length(output int cycles);
    logic [31:0] data;
    logic error;
    longint begin_cycle = hclk_cycle;
    ahb_access(0, REG_IDLE_TIMEOUT, 0, data, error);
    cycles = int'(hclk_cycle - begin_cycle);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;

    // core reset alone in mid-traffic, with the fabric side still answering
    traffic_burst(16);
    core_wait(150 + random_range(0, 60));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        hclk_wait(3);
        reg_expect(REG_ID, ID_VALUE, "ID during core reset");
        reg_write(REG_SCRATCH, 32'h5a5a_0001);
        reg_expect(REG_SCRATCH, 32'h5a5a_0001, "SCRATCH during core reset");
        ahb_access(0, REG_SEG_BEATS, 0, data, error);
        if (error !== 1'b1)
          bench_fail($sformatf("core register read during core reset ended with response %b", error));
        ahb_access(1, REG_IDLE_TIMEOUT, 32'h99, data, error);
        if (error !== 1'b1)
          bench_fail($sformatf("core register write during core reset ended with response %b", error));
        reg_expect(REG_CORE_STATE, 0, "CORE_STATE during core reset");
      end
    join
    drain(20000);
    reg_expect(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, "IDLE_TIMEOUT after core reset");
    check_counters(CHECK_TOP | CHECK_FLOWS);

    // a core reset while every context of every lane has part of its name, then new flows on those contexts
    section = "reset with names in progress";
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < CONTEXTS; c++) begin
        hello_builder builder = new();
        byte_queue_t stream;
        logic [15:0] handle = source.new_handle(l);
        logic [31:0] first_sequence = random_word();
        builder.realistic(400);
        builder.with_ech = 0;
        builder.host = random_host(random_range(40, 120));
        stream = builder.stream();
        source.push_open(handle, first_sequence);
        source.push_piece(handle, first_sequence, stream, 0, find_bytes(stream, builder.host) + random_range(1, 36));
      end
    wait_sent(3000);
    core_wait(200);
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] handles[CONTEXTS];
      logic [31:0] sequences[CONTEXTS];
      for (int c = 0; c < CONTEXTS; c++) begin
        handles[c] = source.new_handle(l);
        sequences[c] = random_word();
        source.push_open(handles[c], sequences[c]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        hello_builder builder = new();
        byte_queue_t stream;
        builder.realistic(400);
        builder.with_ech = 0;
        builder.host = random_host(random_range(4, 100));
        stream = builder.stream();
        source.push_pieces(handles[c], sequences[c], stream, cut(stream.size(), 1460));
        source.push_close(handles[c], sequences[c] + 32'(stream.size()));
      end
    end
    drain(20000);
    check_counters(CHECK_TOP | CHECK_FLOWS);
    section = "";

    // a beat and an access in the first cycle after the core reset ends
    begin
      byte_queue_t stream = realistic_hello(400, 1);
      logic [15:0] handle = source.new_handle(-1);
      logic [31:0] first_sequence = random_word();
      @(negedge core_clk);
      assert_core_reset();
      fork
        hold_core_reset(CORE_RESET_CYCLES);
        begin
          repeat (CORE_RESET_CYCLES - 1)
            @(negedge core_clk);
          source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);
        end
      join
      ahb_access(0, REG_SEG_BEATS, 0, data, error);
      if (error === 1'b0 && data > 32'd1)
        bench_fail($sformatf("SEG_BEATS reads %0d right after core reset", data));
      expect_core_state();
      drain(3000);
    end

    // fabric reset alone in mid-traffic, and an access in the first cycle after it
    traffic_burst(16);
    core_wait(100);
    reg_write(REG_SCRATCH, 32'h1234_5678);
    fabric_reset(FABRIC_RESET_CYCLES);
    ahb_access(1, REG_SCRATCH, 32'hcafe_f00d, data, error);
    if (error !== 1'b0)
      bench_fail($sformatf("SCRATCH write in the first cycle after fabric reset ended with response %b", error));
    reg_expect(REG_SCRATCH, 32'hcafe_f00d, "SCRATCH written in the first cycle after fabric reset");
    drain(20000);
    check_counters(CHECK_TOP | CHECK_FLOWS);

    // both resets together at their minimum lengths
    traffic_burst(8);
    core_wait(80);
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset(FABRIC_RESET_CYCLES);
    join
    ahb_access(0, REG_ID, 0, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      bench_fail($sformatf("ID after both resets reads %08x response %b", data, error));
    wait_core_ready();
    traffic_burst(6);
    drain(20000);
    check_counters(CHECK_TOP | CHECK_FLOWS);

    // each reset, and both, in each cycle of a transfer that crosses to the core, from its address phase
    // through the return to idle of the handshake after it
    begin
      int length;
      int core_period_ps = core_high_ps + core_low_ps;
      int hclk_cycles;
      int core_cycles;
      transfer_length(length);
      hclk_cycles = length + 6;
      core_cycles = (hclk_cycles * 2000 + core_period_ps - 1) / core_period_ps;
      $display("resets: a core register access takes %0d hclk cycles, reset in each of %0d hclk and %0d core cycles",
               length, hclk_cycles, core_cycles);
      timeout_value = IDLE_TIMEOUT_RESET;
      for (int kind = 0; kind < 3; kind++)
        for (int write = 0; write < 2; write++)
          for (int cycle = 0; cycle < (kind == 0 ? core_cycles : hclk_cycles); cycle++)
            reset_during_transfer(kind != 1, kind != 0, write, cycle,
                                  random_range(0, (kind == 0 ? core_period_ps : 2000) - 1));
    end
    traffic_burst(6);
    drain(20000);
    check_counters(CHECK_TOP | CHECK_FLOWS);

    // each reset at its minimum length from a random state, alone and overlapping the other in either order,
    // with a register read under way, then a beat and an access in the first cycle after the reset ends
    for (int round = 0; round < 6; round++) begin
      bit core_side = round % 3 != 1;
      bit fabric_side = round % 3 != 0;
      int fabric_lag_ps = random_range(-30000, 50000);
      int first_access = random_range(0, 2);
      logic [31:0] scratch = random_word();
      logic [31:0] idle_timeout = {16'h0, 16'(random_range(256, 4095))};
      logic [31:0] scratch_after;
      byte_queue_t stream = realistic_hello(random_range(300, 500), 1);
      logic [15:0] handle = source.new_handle(-1);
      logic [31:0] first_sequence = random_word();
      section = $sformatf("minimum resets, round %0d (%s)", round,
                          core_side ? (fabric_side ? "both" : "core") : "fabric");
      ready_mode = random_chance(50) ? READY_RANDOM : READY_BURSTS;
      ready_low_percent = random_range(5, 20);
      reg_write(REG_SCRATCH, scratch);
      reg_write(REG_IDLE_TIMEOUT, idle_timeout);
      traffic_burst(random_range(2, 6));
      core_wait(random_range(0, 400));
      fork
        if (core_side) begin
          if (fabric_side && fabric_lag_ps < 0)
            #(real'(-fabric_lag_ps) / 1000.0);
          @(negedge core_clk);
          assert_core_reset();
          fork
            hold_core_reset(CORE_RESET_CYCLES);
            begin
              repeat (CORE_RESET_CYCLES - 1)
                @(negedge core_clk);
              source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);
            end
          join
        end
        if (fabric_side) begin
          if (core_side && fabric_lag_ps > 0)
            #(real'(fabric_lag_ps) / 1000.0);
          fabric_reset(FABRIC_RESET_CYCLES);
        end
        begin
          logic [31:0] data;
          logic error;
          #(real'(random_range(0, 30000)) / 1000.0);
          ahb_access(0, REG_SEG_BEATS, 0, data, error);
        end
      join
      if (!core_side)
        source.push_flow(handle, first_sequence, stream, cut(stream.size(), 1460), 1);

      // first access, in the cycle after the later reset ends
      scratch_after = fabric_side ? 32'h0 : scratch;
      case (first_access)
        0: begin
          logic [31:0] data;
          logic error;
          ahb_access(0, REG_ID, 0, data, error);
          if (error !== 1'b0 || data !== ID_VALUE)
            bench_fail($sformatf("%s: ID in the first cycle after reset reads %08x response %b", section, data, error));
        end
        1: begin
          logic [31:0] data;
          logic error;
          scratch_after = random_word();
          ahb_access(1, REG_SCRATCH, scratch_after, data, error);
          if (error !== 1'b0)
            bench_fail($sformatf("%s: SCRATCH write in the first cycle after reset ended with response %b", section,
                                 error));
        end
        default: begin
          logic [31:0] data;
          logic error;
          ahb_access(0, REG_IDLE_TIMEOUT, 0, data, error);
          if (core_side ? (error === 1'b0 && data !== IDLE_TIMEOUT_RESET) : (error !== 1'b0 || data !== idle_timeout))
            bench_fail($sformatf("%s: IDLE_TIMEOUT in the first cycle after reset reads %08x response %b", section,
                                 data, error));
        end
      endcase

      if (core_side)
        expect_core_state();
      wait_core_ready();
      reg_expect(REG_SCRATCH, scratch_after, "SCRATCH after reset");
      reg_expect(REG_IDLE_TIMEOUT, core_side ? IDLE_TIMEOUT_RESET : idle_timeout, "IDLE_TIMEOUT after reset");
      drain(20000);
      check_counters(CHECK_TOP | CHECK_FLOWS);
    end
    section = "";
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;
    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);

    test_fabric_race();
  endtask

  // register request raised as hresetn falls

  // The bench may not reach inside the design, and in this simulation every flop sees the reset on the
  // same side of an edge, so this run checks the outcome at the ports only: hresetn falls at offsets
  // around each edge of a write's transfer, and the write lands whole or not at all and BIST never
  // starts. The infrastructure unit bench's fabric_race test lets each flop resolve on its own.
  task automatic race_at(int edge_index, int offset_ps);
    logic [31:0] previous = {16'h0, 16'(random_range(1, 16'hffff))};
    logic [31:0] data;
    if (previous == 32'h0000_0401)
      previous = 32'h0000_0402;
    reg_write(REG_IDLE_TIMEOUT, previous);
    reg_read(REG_BIST_CYCLES, data);
    hclk_wait(8);

    // address phase at the first edge, hresetn falling near edge edge_index
    @(negedge hclk);
    fork
      begin
        hsel = 1'b1;
        htrans = TRANS_NONSEQ;
        haddr = REG_IDLE_TIMEOUT;
        hwrite = 1'b1;
        hsize = 3'b010;
        hwdata = source.noise_word();
        @(negedge hclk);
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        haddr = source.noise_word();
        hwrite = source.noise_word() & 1;
        hwdata = 32'h0000_0401;
      end
      begin
        #(1.0 + 2.0 * edge_index + real'(offset_ps) / 1000.0);
        hresetn = 1'b0;
      end
    join
    repeat (FABRIC_RESET_CYCLES + 1) begin
      @(negedge hclk);
      hsel = source.noise_word() & 1;
      htrans = 2'(source.noise_word());
      haddr = source.noise_word();
      hwrite = source.noise_word() & 1;
      hwdata = source.noise_word();
    end
    ahb_idle_bus();
    hresetn = 1'b1;
    fabric_release = $realtime;
    fabric_release_cycle = hclk_cycle;
    hclk_wait(2);

    reg_read(REG_IDLE_TIMEOUT, data);
    if (data !== previous && data !== 32'h0000_0401)
      bench_fail($sformatf("IDLE_TIMEOUT reads %08x with hresetn %0d ps from edge %0d, expected %08x or 00000401",
                           data, offset_ps, edge_index, previous));
    reg_read(REG_BIST_CTRL, data);
    if (data !== 32'h0) begin
      bench_fail($sformatf("BIST started with hresetn %0d ps from edge %0d", offset_ps, edge_index));
      core_reset(CORE_RESET_CYCLES);
      wait_core_ready();
      expect_core_state();
    end
    reg_expect(REG_BIST_STATUS, 0, $sformatf("BIST_STATUS with hresetn %0d ps from edge %0d", offset_ps, edge_index));
  endtask

  task automatic test_fabric_race();
    int offsets[6] = '{-300, -1, 0, 1, 300, 0};
    section = "fabric_race";
    ready_mode = READY_ALWAYS;
    for (int edge_index = 0; edge_index < 4; edge_index++)
      foreach (offsets[k])
        race_at(edge_index, k == 5 ? random_range(-999, 999) : offsets[k]);
    reg_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    section = "";
  endtask

  // memory BIST
  function automatic string bist_macro_name(int index);
    int lane;
    int macro;
    if (index < 2)
      return $sformatf("staging_bank%0d", index);
    if (index == 2)
      return "name_store";
    lane = (index - 3) / 10;
    macro = (index - 3) % 10;
    if (macro < 8)
      return $sformatf("lane%0d_window_bank%0d_data%0d", lane, macro / 4, macro % 4);
    return $sformatf("lane%0d_valid_map%0d", lane, macro - 8);
  endfunction

  task automatic test_bist();
    string fault;
    int expect_fail = -1;
    bit faulty = $value$plusargs("sram_fault=%s", fault);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] counted;
    logic [42:0] fails;
    longint started;
    longint finished;
    int polls = 0;
    void'($value$plusargs("expect_fail=%d", expect_fail));
    if (faulty && expect_fail < 0)
      bench_fail("a planted fault needs +expect_fail=<fail bit>");

    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    if (!faulty) begin
      traffic_burst(40);
      core_wait(300);
    end

    ready_mode = READY_ALWAYS;
    started = core_cycle;
    reg_write(REG_BIST_CTRL, 1);
    model.bist_start();
    core_wait(4);
    expect_quiet = 1;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
      if (polls > 20000) begin
        bench_fail("BIST does not finish");
        break;
      end
    end while (status[0] !== 1'b1);
    finished = core_cycle;
    if (seg_ready === 1'b1)
      bench_fail("seg_ready is high in BIST mode");
    if (in_record)
      bench_fail("name output stopped inside a record for BIST");
    reg_read(REG_BIST_FAIL0, fail0);
    reg_read(REG_BIST_FAIL1, fail1);
    reg_read(REG_BIST_CYCLES, counted);
    fails = {fail1[10:0], fail0};
    $display("bist: status %08x fail %011x, %0d cycles counted, %0d cycles seen from the write to the last poll",
             status, fails, counted, finished - started);
    for (int i = 0; i < 43; i++)
      $display("bist macro %2d %-26s %s", i, bist_macro_name(i), fails[i] ? "fail" : "pass");
    if (counted > finished - started || counted + 400 < finished - started)
      bench_fail($sformatf("BIST_CYCLES %0d does not fit the %0d cycles seen on the bus", counted, finished - started));
    $display("FIGURE bist_cycles %0d", counted);
    if (counted > 12000)
      bench_fail($sformatf("BIST took %0d cycles, over 12000", counted));
    if (!faulty) begin
      if (fails != 0)
        bench_fail($sformatf("BIST fails %011x with no fault planted", fails));
    end else begin
      logic [42:0] wanted = 43'(1) << expect_fail;
      if (fails != wanted)
        bench_fail($sformatf("BIST fails %011x with a fault planted in %s, expected only bit %0d", fails, fault, expect_fail));
    end
    if (fail1[31:11] != 0)
      bench_fail($sformatf("BIST_FAIL1 has bits above 42 set (%08x)", fail1));
    if (status[31:9] != 0 || status[8:4] != 5'h1f || status[1] !== 1'b1 || status[2] !== (fails != 0))
      bench_fail($sformatf("BIST_STATUS reads %08x at done with fail bits %011x", status, fails));
    reg_expect(REG_BIST_CTRL, 1, "BIST_CTRL once started");
    reg_write(REG_BIST_CTRL, 1);
    reg_expect(REG_BIST_CYCLES, counted, "BIST_CYCLES after a second start");

    // the block stays in BIST until a core reset
    core_wait(200);
    source.queue = {};
    presenting = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    expect_core_state();
    if (!faulty) begin
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after core reset");
      ready_mode = READY_ALWAYS;
      traffic_burst(10);
      drain(10000);
      check_counters(CHECK_TOP | CHECK_FLOWS);
    end
  endtask

  // run control
  longint watchdog_ns = 100000;

  task automatic finish_run();
    model.final_check();
    if (record_gaps > 0)
      bench_fail($sformatf("name output left %0d gaps inside records with name_ready high, first in the %s",
                           record_gaps, first_gap));
    $display("run %s: %0d beats, %0d records, %0d core cycles, %0d stall cycles", test_name, beats_accepted,
             model.records_out, core_cycle, stall_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    bench_fail($sformatf("watchdog at %0d ns", watchdog_ns));
    finish_run();
  end

  always @(posedge core_clk)
    if (failures > 20) begin
      $display("too many failures, stopping");
      finish_run();
    end

  initial begin
    model = new();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("section_seeds=%d", section_seeds));
    trace = $test$plusargs("trace");
    void'($value$plusargs("debug_handle=%h", model.debug_handle));
    random_seed(longint'(seed));
    source = new(seed);
    hclk_start_ps = random_range(0, 1999);

    // random stimulus state while both resets are held
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seg_valid = 1'(source.noise_word());
    seg_data = source.noise_data();
    seg_side = {source.noise_word(), source.noise_word()};
    hsel = 1'(source.noise_word());
    htrans = 2'(source.noise_word());
    haddr = 12'(source.noise_word());
    hwrite = 1'(source.noise_word());
    hwdata = source.noise_word();
    other_phase = 1'b0;
    other_ready = 1'b1;
    start_up();
    started = 1;
  end

  // one process for each run, so that no compiled process holds every test
  bit started = 0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reorder") begin
      test_reorder();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "walker") begin
      test_walker();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "contexts") begin
      test_contexts();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rules") begin
      test_rules();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "empty_records") begin
      test_empty_records();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    string known[11];
    bit found;
    known = '{"workload", "latency", "reorder", "walker", "empty_records", "contexts", "backpressure", "rules",
              "registers", "resets", "bist"};
    found = 0;
    wait (started);
    foreach (known[i])
      if (test_name == known[i])
        found = 1;
    if (!found) begin
      bench_fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
