package sni_ref_model;

  import sni_pkg::*;
  import sni_lane_pkg::*;
  import sni_hello_gen::*;

  int failures = 0;
  longint bench_cycle = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL (core cycle %0d) %s", bench_cycle, reason);
  endfunction

  // window share of one context, both banks
  localparam int SHARE_BYTES = 2 * ROWS_PER_CTX * ROW_BYTES;

  typedef enum int {
    HS_TYPE,
    HS_LENGTH,
    FIXED,
    SESSION_LENGTH,
    SESSION,
    SUITES_LENGTH,
    SUITES,
    METHODS_LENGTH,
    METHODS,
    EXTENSIONS_LENGTH,
    EXT_TYPE,
    EXT_LENGTH,
    EXT_BODY,
    NAME_LIST_LENGTH,
    ENTRY_TYPE,
    ENTRY_LENGTH,
    ENTRY_NAME,
    ENTRY_SKIP,
    TRAILING,
    FINISHED
  } walk_t;

  // record and handshake walk over the in-order byte stream of one flow
  class tls_walker;
    bit done;
    bit not_hello;
    bit overrun;
    bit ech;
    bit name_seen;
    bit name_taken;
    int name_length;
    byte_queue_t name;

    int header_count;
    int record_type;
    int unsigned record_left;
    bit in_record;

    walk_t state;
    int unsigned need;
    int unsigned value;
    int unsigned handshake_left;
    int unsigned extensions_left;
    int unsigned extension_left;
    int unsigned list_left;
    int extension_type;
    int entry_type;
    int consumed;
    bit debug;

    function new();
      done = 0;
      not_hello = 0;
      overrun = 0;
      ech = 0;
      name_seen = 0;
      name_taken = 0;
      name_length = 0;
      header_count = 0;
      record_type = 0;
      record_left = 0;
      in_record = 0;
      state = HS_TYPE;
      need = 1;
      value = 0;
      handshake_left = 0;
      extensions_left = 0;
      extension_left = 0;
      list_left = 0;
      extension_type = 0;
      entry_type = 0;
      consumed = 0;
      debug = 0;
    endfunction

    function void push(byte unsigned data);
      if (done)
        return;
      consumed++;

      // record header
      if (!in_record) begin
        header_count++;
        if (header_count == 1)
          record_type = data;
        if (header_count == 4)
          record_left = data << 8;
        if (header_count == 5) begin
          record_left = record_left | data;
          header_count = 0;
          if (debug)
            $display("walk byte %0d: record type %0d length %0d", consumed, record_type, record_left);
          if (record_type != 'h16)
            stop_not_hello();
          else
            in_record = record_left != 0;
        end
        return;
      end

      record_left--;
      if (record_left == 0)
        in_record = 0;
      handshake_byte(data);
    endfunction

    function void stop_not_hello();
      not_hello = 1;
      done = 1;
      state = FINISHED;
    endfunction

    function void stop_overrun();
      overrun = 1;
      done = 1;
      state = FINISHED;
    endfunction

    function void finish();
      done = 1;
      state = FINISHED;
    endfunction

    function int unsigned container();
      case (state)
        EXT_TYPE, EXT_LENGTH: return extensions_left;
        EXT_BODY, NAME_LIST_LENGTH: return extension_left;
        ENTRY_TYPE, ENTRY_LENGTH, ENTRY_NAME, ENTRY_SKIP: return list_left;
        default: return handshake_left;
      endcase
    endfunction

    function void start(walk_t next, int unsigned length);
      state = next;
      need = length;
      value = 0;
      if (length > container()) begin
        stop_overrun();
        return;
      end
      if (length == 0)
        field_done();
    endfunction

    // a header that the end of its structure cuts short stops the walk at the byte before it
    function void next_extension();
      if (extensions_left == 0) begin
        if (handshake_left == 0)
          finish();
        else
          start(TRAILING, handshake_left);
      end else if (extensions_left < 4)
        stop_overrun();
      else
        start(EXT_TYPE, 2);
    endfunction

    function void rest_of_extension();
      if (extension_left != 0)
        start(EXT_BODY, extension_left);
      else
        next_extension();
    endfunction

    function void next_entry();
      if (list_left == 0)
        rest_of_extension();
      else if (list_left < 3)
        stop_overrun();
      else
        start(ENTRY_TYPE, 1);
    endfunction

    function void handshake_byte(byte unsigned data);
      if (state != HS_TYPE && state != HS_LENGTH) begin
        handshake_left--;
        if (state >= EXT_TYPE && state <= ENTRY_SKIP)
          extensions_left--;
        if (state >= EXT_BODY && state <= ENTRY_SKIP)
          extension_left--;
        if (state >= ENTRY_TYPE && state <= ENTRY_SKIP)
          list_left--;
      end
      if (state == ENTRY_NAME && name.size() < NAME_MAX_BYTES)
        name.push_back(data);
      value = (value << 8) | data;
      need--;
      if (need == 0)
        field_done();
    endfunction

    function void field_done();
      if (debug)
        $display("walk byte %0d: %s = %0d (0x%0x), body left %0d, extensions left %0d, extension left %0d",
                 consumed, state.name(), value, value, handshake_left, extensions_left, extension_left);
      case (state)
        HS_TYPE:
          if (value != 'h01)
            stop_not_hello();
          else begin
            state = HS_LENGTH;
            need = 3;
            value = 0;
          end
        // each length is checked with the fixed field that follows it
        HS_LENGTH: begin
          handshake_left = value;
          if (value < 35)
            stop_overrun();
          else
            start(FIXED, 34);
        end
        FIXED: start(SESSION_LENGTH, 1);
        SESSION_LENGTH:
          if (value > 32 || value + 2 > handshake_left)
            stop_overrun();
          else
            start(SESSION, value);
        SESSION: start(SUITES_LENGTH, 2);
        SUITES_LENGTH:
          if (value + 1 > handshake_left)
            stop_overrun();
          else
            start(SUITES, value);
        SUITES: start(METHODS_LENGTH, 1);
        METHODS_LENGTH:
          if (value > handshake_left || handshake_left - value == 1)
            stop_overrun();
          else
            start(METHODS, value);
        METHODS:
          if (handshake_left == 0)
            finish();
          else
            start(EXTENSIONS_LENGTH, 2);
        EXTENSIONS_LENGTH:
          if (value > handshake_left)
            stop_overrun();
          else begin
            extensions_left = value;
            state = EXT_TYPE;
            next_extension();
          end
        EXT_TYPE: begin
          extension_type = value;
          start(EXT_LENGTH, 2);
        end
        EXT_LENGTH: begin
          if (extension_type == 'hfe0d)
            ech = 1;
          if (value > extensions_left)
            stop_overrun();
          else begin
            extension_left = value;
            if (extension_type == 'h0000 && !name_taken && value != 0) begin
              name_taken = 1;
              if (value >= 2)
                start(NAME_LIST_LENGTH, 2);
              else
                start(EXT_BODY, value);
            end else
              start(EXT_BODY, value);
          end
        end
        EXT_BODY: next_extension();
        NAME_LIST_LENGTH:
          if (value > extension_left)
            stop_overrun();
          else begin
            list_left = value;
            state = ENTRY_TYPE;
            next_entry();
          end
        ENTRY_TYPE: begin
          entry_type = value;
          start(ENTRY_LENGTH, 2);
        end
        ENTRY_LENGTH:
          if (entry_type == 0) begin
            name_length = value;
            start(ENTRY_NAME, value);
          end else
            start(ENTRY_SKIP, value);
        // entries after the host name are not read
        ENTRY_NAME: begin
          name_seen = 1;
          rest_of_extension();
        end
        ENTRY_SKIP: next_entry();
        TRAILING: finish();
        default: ;
      endcase
    endfunction

    // status of the record, with the reason that ended the flow
    function byte unsigned status(int ending);
      byte unsigned bits = 0;
      if (not_hello)
        return 8'(1 << ST_NOT_CH);
      if (name_seen)
        bits[ST_FOUND] = 1;
      if (name_seen && name_length > NAME_MAX_BYTES)
        bits[ST_TRUNC] = 1;
      if (ech)
        bits[ST_ECH] = 1;
      if (overrun)
        bits[ST_OVERRUN] = 1;
      if (ending >= 0)
        bits[ending] = 1;
      return bits;
    endfunction

    function byte_queue_t record_name();
      byte_queue_t empty;
      if (name_seen && !not_hello)
        return name;
      return empty;
    endfunction
  endclass

  // the outcome of a whole hello delivered in order, for checking the generator against the walk
  function automatic tls_walker walk(byte_queue_t stream);
    tls_walker walker = new();
    foreach (stream[i])
      walker.push(stream[i]);
    return walker;
  endfunction

  class expected_record;
    logic [15:0] handle;
    int lane;
    byte unsigned status;
    byte_queue_t name;
    bit optional;
    bit matched;
    bit pool_may_cut;
    int pool_cut_bytes;
    longint cycle;
    expected_record alternates[$];
  endclass

  // one flow in a lane, in stream order
  class flow_model;
    logic [15:0] handle;
    int lane;
    logic [31:0] first_sequence;
    logic [31:0] next_sequence;
    byte unsigned held[int unsigned];
    tls_walker walker;
    bit recorded;
    bit segment_conflict;
    longint last_cycle;
    bit track;
    expected_record snapshots[$];

    function new(logic [15:0] handle_in, logic [31:0] sequence_in, longint cycle);
      handle = handle_in;
      lane = lane_of(handle_in);
      first_sequence = sequence_in;
      next_sequence = sequence_in;
      walker = new();
      recorded = 0;
      segment_conflict = 0;
      last_cycle = cycle;
      track = 0;
    endfunction

    // the record a timeout before the next beat would give
    function void snapshot(longint cycle);
      expected_record item = new();
      item.handle = handle;
      item.lane = lane;
      item.status = walker.status(ST_TIMEOUT);
      item.name = walker.record_name();
      item.cycle = cycle;
      snapshots.push_back(item);
    endfunction
  endclass

  class actual_record;
    logic [15:0] handle;
    int lane;
    byte unsigned status;
    byte_queue_t name;
    longint cycle;
    bit matched;
  endclass

  class lane_counters;
    longint beats;
    longint unknown;
    longint stale;
    longint below;
    longint beyond;
    longint conflicts;
    longint opens;
    longint no_context;
    longint timeouts;
    longint records;
  endclass

  class sni_reference;
    bit in_segment;
    bit dropping;
    logic [15:0] segment_handle;
    logic [31:0] segment_next;

    flow_model flows[LANES][int];
    lane_counters counters[LANES];

    longint seg_beats;
    longint rule_drops;
    longint records_out;
    longint names_cut;
    longint pool_cuts;

    bit pool_may_cut;
    int pool_cut_bytes;
    bit abandon;
    int debug_handle = -1;
    bit track_timeouts;

    expected_record expected[$];
    actual_record actual[$];

    logic [11:0] check_addresses[$];
    longint check_values[$];
    string check_labels[$];

    function new();
      for (int l = 0; l < LANES; l++)
        counters[l] = new();
      pool_may_cut = 0;
      pool_cut_bytes = -1;
      track_timeouts = 0;
      core_reset();
    endfunction

    // everything the core holds is lost, and so are records not yet out
    function void core_reset();
      in_segment = 0;
      dropping = 0;
      segment_handle = 0;
      segment_next = 0;
      for (int l = 0; l < LANES; l++) begin
        flows[l].delete();
        counters[l].beats = 0;
        counters[l].unknown = 0;
        counters[l].stale = 0;
        counters[l].below = 0;
        counters[l].beyond = 0;
        counters[l].conflicts = 0;
        counters[l].opens = 0;
        counters[l].no_context = 0;
        counters[l].timeouts = 0;
        counters[l].records = 0;
      end
      abandon = 0;
      seg_beats = 0;
      rule_drops = 0;
      records_out = 0;
      names_cut = 0;
      foreach (expected[i])
        if (!expected[i].matched)
          expected[i].optional = 1;
      expected = expected.find(item) with (!item.optional || item.matched);
    endfunction

    // records still queued may be abandoned when BIST starts
    function void bist_start();
      abandon = 1;
      foreach (expected[i])
        expected[i].optional = 1;
      for (int l = 0; l < LANES; l++)
        flows[l].delete();
    endfunction

    function int open_flows(int lane);
      return flows[lane].num();
    endfunction

    function bit flow_open(logic [15:0] handle);
      return flows[lane_of(handle)].exists(int'(handle));
    endfunction

    function void add_record(logic [15:0] handle, byte unsigned status, byte_queue_t name, longint cycle);
      expected_record item = new();
      item.handle = handle;
      item.lane = lane_of(handle);
      item.status = status;
      item.name = name;
      item.optional = abandon;
      item.matched = 0;
      item.pool_may_cut = pool_may_cut;
      item.pool_cut_bytes = pool_cut_bytes;
      item.cycle = cycle;
      expected.push_back(item);
      counters[item.lane].records++;
      if (!track_timeouts)
        match_handle(handle);
    endfunction

    function void commit(flow_model flow, int ending, longint cycle);
      if (flow.recorded)
        return;
      flow.recorded = 1;
      add_record(flow.handle, flow.walker.status(ending), flow.walker.record_name(), cycle);

      // a timeout that could have fired between any two beats of a tracked flow
      if (ending == ST_TIMEOUT && flow.track) begin
        expected[expected.size() - 1].alternates = flow.snapshots;
        match_handle(flow.handle);
      end
    endfunction

    // one accepted beat, checked against the stream rules first
    function void beat(logic [63:0] side, logic [255:0] data, longint cycle);
      logic [15:0] handle = side[SIDE_HANDLE_LSB +: 16];
      logic [31:0] sequence_number = side[SIDE_SEQ_LSB +: 32];
      int length = int'(side[SIDE_LEN_LSB +: 6]);
      bit first = side[SIDE_FIRST];
      bit last = side[SIDE_LAST];
      bit open = side[SIDE_OPEN];
      bit close = side[SIDE_CLOSE];
      bit broken = 0;

      seg_beats++;

      if (dropping && !first) begin
        rule_drops++;
        if (last)
          dropping = 0;
        return;
      end
      dropping = 0;

      if (side[63:SIDE_RESERVED_LSB] != 0 || length > BEAT_BYTES)
        broken = 1;
      if (open || close) begin
        if (!first || !last || length != 0 || (open && close))
          broken = 1;
      end else begin
        if (length == 0 || (!last && length != BEAT_BYTES))
          broken = 1;
      end
      if (!first) begin
        if (!in_segment || handle != segment_handle || sequence_number != segment_next)
          broken = 1;
      end

      if (broken) begin
        rule_drops++;
        in_segment = 0;
        dropping = !last;
        return;
      end

      in_segment = !last;
      segment_handle = handle;
      segment_next = sequence_number + BEAT_BYTES;
      lane_beat(handle, sequence_number, length, first, open, close, data, cycle);
    endfunction

    function void lane_beat(logic [15:0] handle, logic [31:0] sequence_number, int length, bit first,
                            bit open, bit close, logic [255:0] data, longint cycle);
      int lane = lane_of(handle);
      int key = int'(handle);
      flow_model flow;
      byte_queue_t empty;
      counters[lane].beats++;

      // open, closing an unfinished flow of the same handle first
      if (open) begin
        if (flows[lane].exists(key)) begin
          commit(flows[lane][key], ST_CLOSED_EARLY, cycle);
          flows[lane].delete(key);
        end
        if (flows[lane].num() >= CONTEXTS) begin
          counters[lane].no_context++;
          add_record(handle, 8'(1 << ST_NO_CONTEXT), empty, cycle);
          return;
        end
        counters[lane].opens++;
        flow = new(handle, sequence_number, cycle);
        flow.walker.debug = int'(handle) == debug_handle;
        flow.track = track_timeouts;
        flows[lane][key] = flow;
        return;
      end

      if (!flows[lane].exists(key)) begin
        counters[lane].unknown++;
        return;
      end
      flow = flows[lane][key];
      flow.last_cycle = cycle;
      if (flow.walker.debug)
        $display("flow %04x cycle %0d: %s beat at offset %0d (sequence %08x), %0d bytes, next expected offset %0d", handle, cycle,
                 close ? "close" : "data", int'(sequence_number - flow.first_sequence), sequence_number, length,
                 int'(flow.next_sequence - flow.first_sequence));

      // close
      if (close) begin
        commit(flow, ST_CLOSED_EARLY, cycle);
        flows[lane].delete(key);
        return;
      end

      // trim and merge
      if (flow.track && !flow.recorded)
        flow.snapshot(cycle);
      if (first)
        flow.segment_conflict = 0;
      for (int k = 0; k < length; k++) begin
        logic [31:0] byte_sequence = sequence_number + 32'(k);
        logic [31:0] ahead = byte_sequence - flow.next_sequence;
        logic [31:0] from_row = byte_sequence - {flow.next_sequence[31:5], 5'b0};
        int unsigned offset = int'(byte_sequence - flow.first_sequence);
        byte unsigned value = data[8*k +: 8];
        if (ahead[31])
          counters[lane].below++;
        else if (from_row >= SHARE_BYTES)
          counters[lane].beyond++;
        else if (flow.held.exists(offset)) begin
          if (flow.held[offset] != value && !flow.segment_conflict) begin
            flow.segment_conflict = 1;
            counters[lane].conflicts++;
          end
        end else
          flow.held[offset] = value;
      end

      // deliver what became contiguous
      forever begin
        int unsigned offset = int'(flow.next_sequence - flow.first_sequence);
        if (!flow.held.exists(offset))
          break;
        flow.walker.push(flow.held[offset]);
        flow.held.delete(offset);
        flow.next_sequence = flow.next_sequence + 1;
      end
      if (flow.walker.done)
        commit(flow, -1, cycle);
    endfunction

    // flows idle at least this long have surely timed out
    function void expire(longint now, longint idle);
      for (int l = 0; l < LANES; l++) begin
        int keys[$];
        int key;
        if (flows[l].first(key))
          do
            if (now - flows[l][key].last_cycle >= idle)
              keys.push_back(key);
          while (flows[l].next(key));
        foreach (keys[i]) begin
          counters[l].timeouts++;
          commit(flows[l][keys[i]], ST_TIMEOUT, now);
          flows[l].delete(keys[i]);
        end
      end
    endfunction

    function bit names_equal(byte_queue_t left, byte_queue_t right);
      if (left.size() != right.size())
        return 0;
      foreach (left[i])
        if (left[i] != right[i])
          return 0;
      return 1;
    endfunction

    // a name cut short for lack of shared name words, which only back-pressure can cause
    function bit pool_cut(expected_record want, actual_record got);
      if (!want.pool_may_cut || !got.status[ST_TRUNC])
        return 0;
      if ((got.status | 8'(1 << ST_TRUNC)) != (want.status | 8'(1 << ST_TRUNC)))
        return 0;
      if (got.name.size() < ROW_BYTES || got.name.size() % ROW_BYTES != 0)
        return 0;
      if (got.name.size() >= want.name.size())
        return 0;
      if (want.pool_cut_bytes >= 0 && got.name.size() != want.pool_cut_bytes)
        return 0;
      for (int i = 0; i < got.name.size(); i++)
        if (got.name[i] != want.name[i])
          return 0;
      return 1;
    endfunction

    function void compare(expected_record want, actual_record got);
      want.matched = 1;
      got.matched = 1;
      if (got.lane != want.lane)
        bench_fail($sformatf("record of handle %04x came with lane %0d, expected %0d", got.handle, got.lane, want.lane));
      if (got.status == want.status && names_equal(got.name, want.name))
        return;
      foreach (want.alternates[i])
        if (got.status == want.alternates[i].status && names_equal(got.name, want.alternates[i].name))
          return;
      if (pool_cut(want, got)) begin
        pool_cuts++;
        return;
      end
      bench_fail($sformatf("record of handle %04x: status %02x name \"%s\" (%0d bytes), expected status %02x name \"%s\" (%0d bytes)",
                           got.handle, got.status, bytes_text(got.name), got.name.size(),
                           want.status, bytes_text(want.name), want.name.size()));
    endfunction

    // records of one handle pair up in order
    function void match_handle(logic [15:0] handle);
      forever begin
        int want_index = -1;
        int got_index = -1;
        foreach (expected[i])
          if (want_index < 0 && !expected[i].matched && expected[i].handle == handle)
            want_index = i;
        foreach (actual[i])
          if (got_index < 0 && !actual[i].matched && actual[i].handle == handle)
            got_index = i;
        if (want_index < 0 || got_index < 0)
          return;
        compare(expected[want_index], actual[got_index]);
      end
    endfunction

    function void record_out(logic [15:0] handle, int lane, byte unsigned status, byte_queue_t name, longint cycle);
      actual_record item = new();
      item.handle = handle;
      item.lane = lane;
      item.status = status;
      item.name = name;
      item.cycle = cycle;
      item.matched = 0;
      actual.push_back(item);
      records_out++;
      if (status[ST_TRUNC])
        names_cut++;
      match_handle(handle);
      tidy();
    endfunction

    // drop matched pairs to keep searches short
    function void tidy();
      if (expected.size() > 256)
        expected = expected.find(item) with (!item.matched);
      if (actual.size() > 256)
        actual = actual.find(item) with (!item.matched);
    endfunction

    function int pending();
      int count = 0;
      foreach (expected[i])
        if (!expected[i].matched && !expected[i].optional)
          count++;
      return count;
    endfunction

    function int unexpected();
      int count = 0;
      foreach (actual[i])
        if (!actual[i].matched)
          count++;
      return count;
    endfunction

    // registers whose value the reference knows, for the bench to read
    function void plan_check(logic [11:0] address, longint value, string label);
      check_addresses.push_back(address);
      check_values.push_back(value);
      check_labels.push_back(label);
    endfunction

    function void plan_counter_checks(bit top, bit flow_counts, bit beyond, bit below, bit conflicts);
      check_addresses = {};
      check_values = {};
      check_labels = {};
      if (top) begin
        plan_check(REG_SEG_BEATS, seg_beats, "SEG_BEATS");
        plan_check(REG_RULE_DROPS, rule_drops, "RULE_DROPS");
        plan_check(REG_RECORDS_OUT, records_out, "RECORDS_OUT");
        plan_check(REG_NAMES_TRUNCATED, names_cut, "NAMES_TRUNCATED");
      end
      for (int l = 0; l < LANES; l++) begin
        logic [11:0] base = REG_LANE_BASE + 12'(l * REG_LANE_STRIDE);
        if (flow_counts) begin
          plan_check(base + 12'(4 * LREG_BEATS), counters[l].beats, $sformatf("lane %0d BEATS", l));
          plan_check(base + 12'(4 * LREG_UNKNOWN_DROPS), counters[l].unknown, $sformatf("lane %0d UNKNOWN_DROPS", l));
          plan_check(base + 12'(4 * LREG_STALE_DROPS), counters[l].stale, $sformatf("lane %0d STALE_DROPS", l));
          plan_check(base + 12'(4 * LREG_OPENS), counters[l].opens, $sformatf("lane %0d OPENS", l));
          plan_check(base + 12'(4 * LREG_NO_CONTEXT), counters[l].no_context, $sformatf("lane %0d NO_CONTEXT", l));
          plan_check(base + 12'(4 * LREG_TIMEOUTS), counters[l].timeouts, $sformatf("lane %0d TIMEOUTS", l));
          plan_check(base + 12'(4 * LREG_RECORDS), counters[l].records, $sformatf("lane %0d RECORDS", l));
        end
        if (beyond)
          plan_check(base + 12'(4 * LREG_BYTES_BEYOND), counters[l].beyond, $sformatf("lane %0d BYTES_BEYOND", l));
        if (below)
          plan_check(base + 12'(4 * LREG_BYTES_BELOW), counters[l].below, $sformatf("lane %0d BYTES_BELOW", l));
        if (conflicts)
          plan_check(base + 12'(4 * LREG_CONFLICTS), counters[l].conflicts, $sformatf("lane %0d CONFLICTS", l));
      end
    endfunction

    // the walk of a whole hello against what its generator meant
    function void expect_walk(byte_queue_t stream, byte unsigned status, byte_queue_t name, string what);
      tls_walker walker = walk(stream);
      byte unsigned got = walker.status(-1);
      if (!walker.done)
        got[ST_CLOSED_EARLY] = 1;
      if (got != status || !names_equal(walker.record_name(), name))
        bench_fail($sformatf("reference walk of %s gives status %02x name \"%s\", the generator meant %02x \"%s\"",
                             what, got, bytes_text(walker.record_name()), status, bytes_text(name)));
    endfunction

    // reports the records still missing and stops waiting for them, so later waits are not held up
    function void give_up();
      foreach (expected[i])
        if (!expected[i].matched && !expected[i].optional) begin
          bench_fail($sformatf("no record for handle %04x (expected status %02x, name \"%s\")",
                               expected[i].handle, expected[i].status, bytes_text(expected[i].name)));
          expected[i].optional = 1;
        end
    endfunction

    function void final_check();
      foreach (expected[i])
        if (!expected[i].matched && !expected[i].optional)
          bench_fail($sformatf("no record for handle %04x (expected status %02x, name \"%s\")",
                               expected[i].handle, expected[i].status, bytes_text(expected[i].name)));
      foreach (actual[i])
        if (!actual[i].matched)
          bench_fail($sformatf("record for handle %04x (status %02x, name \"%s\") matches no flow",
                               actual[i].handle, actual[i].status, bytes_text(actual[i].name)));
    endfunction
  endclass

endpackage
