package sni_hello_gen;

  import sni_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  typedef struct packed {
    int offset;
    int length;
  } piece_t;

  typedef piece_t piece_queue_t[$];

  // length fields that a malformed hello can overrun
  typedef enum int {
    OVERRUN_NONE,
    OVERRUN_SESSION,
    OVERRUN_EXTENSIONS,
    OVERRUN_EXTENSION,
    OVERRUN_NAME_LIST,
    OVERRUN_NAME,
    OVERRUN_FIXED,
    OVERRUN_METHODS
  } overrun_t;

  // stimulus random numbers, the same sequence on every simulator
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(longint unsigned seed);
    random_state = (seed + 64'd1) * 64'h2545_f491_4f6c_dd1d;
    if (random_state == 0)
      random_state = 64'h1;
    repeat (4)
      void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    if (high <= low)
      return low;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void put8(ref byte_queue_t bytes, input int value);
    bytes.push_back(byte'(value & 'hff));
  endfunction

  function automatic void put16(ref byte_queue_t bytes, input int value);
    put8(bytes, value >> 8);
    put8(bytes, value);
  endfunction

  function automatic void put24(ref byte_queue_t bytes, input int value);
    put8(bytes, value >> 16);
    put8(bytes, value >> 8);
    put8(bytes, value);
  endfunction

  function automatic void append(ref byte_queue_t bytes, input byte_queue_t more);
    foreach (more[i])
      bytes.push_back(more[i]);
  endfunction

  function automatic void put_random(ref byte_queue_t bytes, input int count);
    for (int i = 0; i < count; i++)
      put8(bytes, random_range(0, 255));
  endfunction

  function automatic byte_queue_t text_bytes(string text);
    byte_queue_t bytes;
    for (int i = 0; i < text.len(); i++)
      bytes.push_back(byte'(text[i]));
    return bytes;
  endfunction

  function automatic string bytes_text(byte_queue_t bytes);
    string text = "";
    foreach (bytes[i]) begin
      if (bytes[i] >= 8'h20 && bytes[i] < 8'h7f)
        text = {text, string'(bytes[i])};
      else
        text = {text, $sformatf("\\x%02x", bytes[i])};
    end
    return text;
  endfunction

  // GREASE values have the form 0x?a?a
  function automatic int grease_value();
    int nibble = random_range(0, 15);
    return (nibble << 12) | 16'h0a00 | (nibble << 4) | 16'h000a;
  endfunction

  function automatic byte_queue_t random_host(int length);
    byte_queue_t host;
    string letters = "abcdefghijklmnopqrstuvwxyz0123456789-";
    int label = 0;
    for (int i = 0; i < length; i++) begin
      if (label >= 2 && i < length - 1 && random_chance(15)) begin
        host.push_back(byte'("."));
        label = 0;
      end else if (label == 0 || i == length - 1) begin
        host.push_back(byte'(letters[random_range(0, 25)]));
        label++;
      end else begin
        host.push_back(byte'(letters[random_range(0, 36)]));
        label++;
      end
    end
    return host;
  endfunction

  function automatic byte_queue_t extension(int kind, byte_queue_t body);
    byte_queue_t bytes;
    put16(bytes, kind);
    put16(bytes, body.size());
    append(bytes, body);
    return bytes;
  endfunction

  class hello_builder;
    byte_queue_t host;
    bit with_name = 1;
    int name_type = 0;
    bit extra_entry = 0;
    int extra_entry_bytes = 3;
    int list_tail_bytes = 0;
    bit with_ech = 0;
    bit with_grease = 1;
    bit with_extensions = 1;
    bit extensions_empty = 0;
    bit shuffle = 1;
    int session_id_bytes = 32;
    int cipher_suites = 16;
    int empty_extensions = 0;
    int empty_before_name = 0;
    int skipped_first = -1;
    int skipped_second = -1;
    int skipped_third = -1;
    int short_first = 0;
    int pad_to = 0;
    int record_bytes[$];
    int content_type = 'h16;
    int handshake_type = 'h01;
    overrun_t overrun = OVERRUN_NONE;
    byte_queue_t message;
    bit built = 0;

    function void realistic(int size);
      host = random_host(random_range(8, 40));
      session_id_bytes = random_chance(70) ? 32 : 0;
      cipher_suites = random_range(3, 18);
      with_ech = random_chance(10);
      pad_to = size;
    endfunction

    function byte_queue_t name_extension();
      byte_queue_t list;
      byte_queue_t body;
      int name_bytes = host.size();
      if (extra_entry) begin
        put8(list, 1);
        put16(list, extra_entry_bytes);
        put_random(list, extra_entry_bytes);
      end
      put8(list, name_type);
      if (overrun == OVERRUN_NAME)
        put16(list, name_bytes + 9);
      else
        put16(list, name_bytes);
      append(list, host);
      put_random(list, list_tail_bytes);
      if (overrun == OVERRUN_NAME_LIST)
        put16(body, list.size() + 7);
      else
        put16(body, list.size());
      append(body, list);
      return extension('h0000, body);
    endfunction

    function byte_queue_t ech_extension();
      byte_queue_t body;
      int payload;
      put8(body, 0);
      put16(body, 'h0001);
      put16(body, 'h0001);
      put8(body, random_range(0, 255));
      put16(body, 32);
      put_random(body, 32);
      payload = 144 + 16 * random_range(0, 3);
      put16(body, payload);
      put_random(body, payload);
      return extension('hfe0d, body);
    endfunction

    // the extensions of a current browser, in a random order
    function void common_extensions(ref byte_queue_t list[$]);
      byte_queue_t body;
      list.push_back(extension('h0017, body));
      body = {};
      put8(body, 0);
      list.push_back(extension('hff01, body));
      body = {};
      put16(body, 8);
      put16(body, 'h001d);
      put16(body, 'h0017);
      put16(body, 'h0018);
      put16(body, 'h0019);
      list.push_back(extension('h000a, body));
      body = {};
      put8(body, 1);
      put8(body, 0);
      list.push_back(extension('h000b, body));
      body = {};
      list.push_back(extension('h0023, body));
      body = {};
      put16(body, 12);
      put8(body, 2);
      append(body, text_bytes("h2"));
      put8(body, 8);
      append(body, text_bytes("http/1.1"));
      list.push_back(extension('h0010, body));
      body = {};
      put8(body, 1);
      put16(body, 0);
      put16(body, 0);
      list.push_back(extension('h0005, body));
      body = {};
      put16(body, 16);
      for (int i = 0; i < 8; i++)
        put16(body, 'h0401 + 'h0100 * (i % 3) + i);
      list.push_back(extension('h000d, body));
      body = {};
      list.push_back(extension('h0012, body));
      body = {};
      put16(body, 38);
      put16(body, 'h001d);
      put16(body, 32);
      put_random(body, 32);
      put16(body, grease_value());
      put16(body, 1);
      put8(body, 0);
      if (with_grease)
        list.push_back(extension('h0033, body));
      else begin
        body = {};
        put16(body, 36);
        put16(body, 'h001d);
        put16(body, 32);
        put_random(body, 32);
        list.push_back(extension('h0033, body));
      end
      body = {};
      put8(body, 1);
      put8(body, 1);
      list.push_back(extension('h002d, body));
      body = {};
      put8(body, 4);
      put16(body, 'h0304);
      put16(body, 'h0303);
      list.push_back(extension('h002b, body));
      body = {};
      put8(body, 2);
      put16(body, 2);
      list.push_back(extension('h001b, body));
    endfunction

    function byte_queue_t body();
      byte_queue_t bytes;
      byte_queue_t list[$];
      byte_queue_t extensions;
      byte_queue_t empty;
      int fixed_length;

      // fixed part
      put16(bytes, 'h0303);
      put_random(bytes, 32);
      if (overrun == OVERRUN_SESSION)
        put8(bytes, 250);
      else
        put8(bytes, session_id_bytes);
      put_random(bytes, session_id_bytes);
      put16(bytes, 2 * cipher_suites);
      for (int i = 0; i < cipher_suites; i++)
        put16(bytes, (i == 0 && with_grease) ? grease_value() : 'h1301 + i);
      put8(bytes, overrun == OVERRUN_METHODS ? 3 : 1);
      put8(bytes, 0);

      // a hello may end after its compression methods, or carry an empty extension list
      if (!with_extensions)
        return bytes;
      if (extensions_empty) begin
        put16(bytes, 0);
        return bytes;
      end

      // extension list
      common_extensions(list);
      if (with_ech)
        list.push_back(ech_extension());
      if (shuffle) begin
        for (int i = list.size() - 1; i > 0; i--) begin
          int j = random_range(0, i);
          byte_queue_t swap = list[i];
          list[i] = list[j];
          list[j] = swap;
        end
      end
      if (with_name)
        list.insert(random_range(0, list.size()), name_extension());
      for (int i = 0; i < empty_before_name; i++)
        list.push_front(extension('h0eee + (i % 16), empty));
      for (int i = 0; i < short_first; i++) begin
        byte_queue_t data;
        put_random(data, random_range(0, 12));
        list.push_front(extension('h0fd0 + (i % 16), data));
      end
      if (skipped_third >= 0) begin
        byte_queue_t skipped;
        put_random(skipped, skipped_third);
        list.push_front(extension('h0ff2, skipped));
      end
      if (skipped_second >= 0) begin
        byte_queue_t skipped;
        put_random(skipped, skipped_second);
        list.push_front(extension('h0ff1, skipped));
      end
      if (skipped_first >= 0) begin
        byte_queue_t skipped;
        put_random(skipped, skipped_first);
        list.push_front(extension('h0ff0, skipped));
      end
      for (int i = 0; i < empty_extensions; i++)
        list.push_back(extension('h0f00 + (i % 64), empty));
      if (with_grease) begin
        list.push_front(extension(grease_value(), empty));
        empty.push_back(0);
        list.push_back(extension(grease_value(), empty));
        empty = {};
      end
      foreach (list[i])
        append(extensions, list[i]);

      // padding to the requested size
      fixed_length = bytes.size() + 2 + extensions.size();
      if (pad_to > fixed_length + 4) begin
        byte_queue_t padding;
        repeat (pad_to - fixed_length - 4)
          padding.push_back(0);
        append(extensions, extension('h0015, padding));
      end

      if (overrun == OVERRUN_EXTENSION) begin
        byte_queue_t tail;
        put16(tail, 'h0ffe);
        put16(tail, 60);
        put_random(tail, 10);
        append(extensions, tail);
      end
      if (overrun == OVERRUN_EXTENSIONS)
        put16(bytes, extensions.size() + 40);
      else
        put16(bytes, extensions.size());
      append(bytes, extensions);
      if (overrun == OVERRUN_SESSION)
        bytes = bytes[0:50];
      return bytes;
    endfunction

    // built once, so that every later call sees the same random bytes
    function byte_queue_t handshake();
      byte_queue_t content;
      if (built)
        return message;
      content = body();
      message = {};
      put8(message, handshake_type);
      if (overrun == OVERRUN_FIXED) begin
        put24(message, 20);
        for (int i = 0; i < 20; i++)
          message.push_back(content[i]);
      end else begin
        put24(message, content.size());
        append(message, content);
      end
      built = 1;
      return message;
    endfunction

    // the handshake split into TLS records, record_bytes giving each record's payload
    function byte_queue_t stream();
      byte_queue_t bytes;
      int position = 0;
      int index = 0;
      void'(handshake());
      while (position < message.size()) begin
        int length = message.size() - position;
        if (index < record_bytes.size() && record_bytes[index] < length)
          length = record_bytes[index];
        put8(bytes, content_type);
        put16(bytes, 'h0301);
        put16(bytes, length);
        for (int i = 0; i < length; i++)
          bytes.push_back(message[position + i]);
        position += length;
        index++;
      end
      return bytes;
    endfunction

    // split into about the given number of records
    function void fragment(int records, int handshake_bytes);
      record_bytes = {};
      for (int i = 0; i < records - 1; i++)
        record_bytes.push_back(random_range(1, 2 * handshake_bytes / records));
    endfunction
  endclass

  // segments of a stream, cut at the given size
  function automatic piece_queue_t cut(int total, int size);
    piece_queue_t pieces;
    for (int position = 0; position < total; position += size) begin
      piece_t piece;
      piece.offset = position;
      piece.length = (total - position < size) ? total - position : size;
      pieces.push_back(piece);
    end
    return pieces;
  endfunction

  function automatic piece_queue_t cut_random(int total, int low, int high);
    piece_queue_t pieces;
    int position = 0;
    while (position < total) begin
      piece_t piece;
      piece.offset = position;
      piece.length = random_range(low, high);
      if (piece.length > total - position)
        piece.length = total - position;
      pieces.push_back(piece);
      position += piece.length;
    end
    return pieces;
  endfunction

  function automatic piece_queue_t shuffled(piece_queue_t pieces);
    for (int i = pieces.size() - 1; i > 0; i--) begin
      int j = random_range(0, i);
      piece_t swap = pieces[i];
      pieces[i] = pieces[j];
      pieces[j] = swap;
    end
    return pieces;
  endfunction

  function automatic int lane_of(logic [15:0] handle);
    logic [1:0] fold = 2'b00;
    for (int i = 0; i < 8; i++)
      fold = fold ^ handle[2*i +: 2];
    return int'(fold);
  endfunction

  typedef struct packed {
    logic idle;
    logic [63:0] side;
    logic [255:0] data;
  } beat_t;

  // the beats waiting for the segment stream, and bus noise kept apart from the stimulus sequence
  class segment_source;
    beat_t queue[$];
    logic [31:0] noise_state;
    bit handle_used[int];

    function new(int seed);
      noise_state = 32'h1234_5679 ^ (32'(seed) * 32'h9e37_79b9);
      if (noise_state == 0)
        noise_state = 32'h1;
    endfunction

    function logic [31:0] noise_word();
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 17);
      noise_state = noise_state ^ (noise_state << 5);
      return noise_state;
    endfunction

    function logic [255:0] noise_data();
      logic [255:0] data;
      for (int i = 0; i < 8; i++)
        data[32*i +: 32] = noise_word();
      return data;
    endfunction

    function logic [63:0] side_word(logic [15:0] handle, logic [31:0] sequence_number, int length,
                                    bit first, bit last, bit open, bit close);
      logic [63:0] side = '0;
      side[SIDE_HANDLE_LSB +: 16] = handle;
      side[SIDE_SEQ_LSB +: 32] = sequence_number;
      side[SIDE_LEN_LSB +: 6] = 6'(length);
      side[SIDE_FIRST] = first;
      side[SIDE_LAST] = last;
      side[SIDE_OPEN] = open;
      side[SIDE_CLOSE] = close;
      return side;
    endfunction

    function void push_raw(logic [63:0] side, logic [255:0] data);
      beat_t item;
      item.idle = 1'b0;
      item.side = side;
      item.data = data;
      queue.push_back(item);
    endfunction

    function void push_idle(int cycles);
      beat_t item;
      item.idle = 1'b1;
      item.side = '0;
      item.data = '0;
      repeat (cycles)
        queue.push_back(item);
    endfunction

    function void push_open(logic [15:0] handle, logic [31:0] first_sequence);
      push_raw(side_word(handle, first_sequence, 0, 1, 1, 1, 0), noise_data());
    endfunction

    function void push_close(logic [15:0] handle, logic [31:0] sequence_number);
      push_raw(side_word(handle, sequence_number, 0, 1, 1, 0, 1), noise_data());
    endfunction

    function logic [255:0] beat_bytes(byte_queue_t stream, int position, int count);
      logic [255:0] data = noise_data();
      for (int k = 0; k < count; k++)
        data[8*k +: 8] = (position + k < stream.size()) ? stream[position + k] : 8'h00;
      return data;
    endfunction

    // one segment: stream bytes [offset, offset + length), sequence numbers from first_sequence + offset
    function void push_piece(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream,
                             int offset, int length);
      for (int position = offset; position < offset + length; position += BEAT_BYTES) begin
        int count = (offset + length - position < BEAT_BYTES) ? offset + length - position : BEAT_BYTES;
        push_raw(side_word(handle, first_sequence + 32'(position), count, position == offset,
                           position + BEAT_BYTES >= offset + length, 0, 0),
                 beat_bytes(stream, position, count));
      end
    endfunction

    function void push_pieces(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream,
                              piece_queue_t pieces);
      foreach (pieces[i])
        push_piece(handle, first_sequence, stream, pieces[i].offset, pieces[i].length);
    endfunction

    function void push_flow(logic [15:0] handle, logic [31:0] first_sequence, byte_queue_t stream,
                            piece_queue_t pieces, bit close);
      push_open(handle, first_sequence);
      push_pieces(handle, first_sequence, stream, pieces);
      if (close)
        push_close(handle, first_sequence + 32'(stream.size()));
    endfunction

    // a handle not used before in this run, on the given lane or any (-1)
    function logic [15:0] new_handle(int lane);
      forever begin
        logic [15:0] handle = 16'(random_word());
        if (!handle_used.exists(int'(handle)) && (lane < 0 || lane_of(handle) == lane)) begin
          handle_used[int'(handle)] = 1;
          return handle;
        end
      end
    endfunction
  endclass

endpackage
