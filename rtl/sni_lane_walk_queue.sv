module sni_lane_walk_queue
  import sni_lane_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         iq_valid,
  input  logic [2:0]   iq_kind,
  input  logic [3:0]   iq_ctx,
  input  logic [15:0]  iq_handle,
  input  logic [255:0] iq_data,
  input  logic [5:0]   iq_count,
  output logic [1:0]   iq_credit,
  input  logic         iq_open_valid,
  input  logic [3:0]   iq_open_ctx,
  input  logic [15:0]  iq_open_handle,

  output logic         open_valid,
  output logic [3:0]   open_ctx,
  output logic [15:0]  open_handle,

  output logic         head_valid,
  output logic         head_data,
  output logic [3:0]   head_ctx,
  output logic [255:0] head_bytes,
  output logic [5:0]   head_count,
  output logic [31:0]  head_tail,
  output logic [1:0]   head_close,
  output logic         head_noctx,
  output logic [15:0]  head_handle,
  input  logic         head_take
);

  localparam int IW = $clog2(IQ_DEPTH);
  localparam int FW = $clog2(IQ_DEPTH + 1);
  localparam logic [1:0] CLOSE_NONE = 2'd0;
  localparam logic [1:0] CLOSE_END = 2'd1;
  localparam logic [1:0] CLOSE_TIMEOUT = 2'd2;

  logic [IQ_DEPTH-1:0][2:0]   entry_kind;
  logic [IQ_DEPTH-1:0][3:0]   entry_ctx;
  logic [IQ_DEPTH-1:0][255:0] entry_bytes;
  logic [IQ_DEPTH-1:0][5:0]   entry_count;
  logic [IQ_DEPTH-1:0][31:0]  entry_tail;

  logic [IW-1:0] read_index;
  logic [FW-1:0] fill;
  logic [CONTEXT_COUNT-1:0][31:0] raw_tail;

  logic        store;
  logic        opening;
  logic [IW-1:0] write_index;
  logic [IW-1:0] next_index;
  logic [2:0]  first_kind;
  logic [2:0]  second_kind;
  logic        merge;
  logic [1:0]  popped;
  logic [31:0] tail_before;
  logic [31:0] tail_after;

  // an open arrives beside the entries and takes no place
  assign opening = iq_open_valid;
  assign store = iq_valid;
  function automatic logic [IW-1:0] wrap(input int index);
    wrap = IW'(index % IQ_DEPTH);
  endfunction

  // kinds that carry bytes, with the close of their flow or without
  function automatic logic carries_data(input logic [2:0] kind);
    return kind == IQ_DATA || kind == IQ_DATA_CLOSE || kind == IQ_DATA_TIMEOUT;
  endfunction

  assign write_index = wrap(int'(read_index) + int'(fill));
  assign next_index = wrap(int'(read_index) + 1);
  assign first_kind = entry_kind[read_index];
  assign second_kind = entry_kind[next_index];

  // a close right behind the last data entry of its own flow leaves with it
  assign merge = (fill >= FW'(2))
              && (first_kind == IQ_DATA)
              && ((second_kind == IQ_CLOSE) || (second_kind == IQ_TIMEOUT))
              && (entry_ctx[next_index] == entry_ctx[read_index]);

  // head slot; an entry that finds the queue empty is offered in the cycle it arrives
  // the empty flag is kept in several flops, each selecting one slice, because one would drive
  // the whole head mux
  logic         direct;
  logic [8:0]   empty_copy;
  logic [255:0] arriving_bytes;
  logic [255:0] queued_bytes;

  assign direct = empty_copy[8];
  assign arriving_bytes = (iq_kind == IQ_NOCTX) ? {240'd0, iq_handle} : iq_data;
  assign queued_bytes = entry_bytes[read_index];
  assign head_valid = direct ? store : 1'b1;
  assign head_data = carries_data(direct ? iq_kind : first_kind);
  assign head_ctx = direct ? iq_ctx : entry_ctx[read_index];
  assign head_count = !head_data ? 6'd0 : direct ? iq_count : entry_count[read_index];
  assign head_tail = direct ? tail_before : entry_tail[read_index];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_bytes[32*k +: 32] = empty_copy[k] ? arriving_bytes[32*k +: 32] : queued_bytes[32*k +: 32];
    end
  end
  assign head_noctx = direct ? (iq_kind == IQ_NOCTX) : (first_kind == IQ_NOCTX);
  // a no-context entry carries no bytes, so its handle rides in the first two
  assign head_handle = head_bytes[15:0];

  always_comb begin
    logic [2:0] kind;
    kind = direct ? iq_kind : first_kind;
    head_close = CLOSE_NONE;
    if (kind == IQ_CLOSE || kind == IQ_DATA_CLOSE) begin
      head_close = CLOSE_END;
    end
    if (kind == IQ_TIMEOUT || kind == IQ_DATA_TIMEOUT) begin
      head_close = CLOSE_TIMEOUT;
    end
    if (merge) begin
      head_close = (second_kind == IQ_TIMEOUT) ? CLOSE_TIMEOUT : CLOSE_END;
    end
  end

  always_comb begin
    popped = 2'd0;
    if (head_take && head_valid) begin
      popped = merge ? 2'd2 : 2'd1;
    end
  end

  // last four raw bytes of each flow, for headers that straddle entries
  always_comb begin
    tail_before = raw_tail[iq_ctx];
    for (int k = 0; k < 4; k++) begin
      int source;
      source = int'(iq_count) - 4 + k;
      if (source >= 0) begin
        tail_after[8*k +: 8] = iq_data[8*source +: 8];
      end else begin
        tail_after[8*k +: 8] = tail_before[8*(source + 4) +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < IQ_DEPTH; k++) begin
        entry_kind[k] <= IQ_DATA;
      end
    end else if (store) begin
      entry_kind[write_index] <= iq_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    if (store) begin
      entry_ctx[write_index] <= iq_ctx;
      entry_bytes[write_index] <= (iq_kind == IQ_NOCTX) ? {240'd0, iq_handle} : iq_data;
      entry_count[write_index] <= iq_count;
      entry_tail[write_index] <= tail_before;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CONTEXT_COUNT; c++) begin
      if (!core_rst_n) begin
        raw_tail[c] <= '0;
      end else if (opening && (iq_open_ctx == 4'(c))) begin
        raw_tail[c] <= '0;
      end else if (store && carries_data(iq_kind) && (iq_ctx == 4'(c))) begin
        raw_tail[c] <= tail_after;
      end
    end
  end

  // occupancy and credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      empty_copy <= '1;
    end else begin
      empty_copy <= {9{(fill + FW'(store) - FW'(popped)) == '0}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_index <= '0;
      fill <= '0;
      iq_credit <= '0;
    end else begin
      read_index <= wrap(int'(read_index) + int'(popped));
      fill <= fill + FW'(store) - FW'(popped);
      iq_credit <= popped;
    end
  end

  // open is applied one cycle later, before any entry of the new flow can leave
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= opening;
    end
  end

  always_ff @(posedge core_clk) begin
    if (opening) begin
      open_ctx <= iq_open_ctx;
      open_handle <= iq_open_handle;
    end
  end

endmodule
