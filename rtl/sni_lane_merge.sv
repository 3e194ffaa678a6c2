module sni_lane_merge
  import sni_pkg::*;
  import sni_lane_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // beat from the trimmer
  input  logic                         merge_load,
  input  logic                         merge_window,
  input  logic [CTX_BITS-1:0]          merge_ctx,
  input  logic                         merge_first,
  input  logic                         merge_last,
  input  logic [2*ROW_BITS-1:0]        merge_rows,
  input  logic [63:0]                  merge_mask,
  input  logic [63:0]                  merge_below,
  input  logic [1:0]                   merge_empty,
  input  logic [BEAT_BITS-1:0]         merge_data,
  input  logic [5:0]                   merge_start,

  // valid map reads, trimmer before drain
  input  logic [1:0]                   trim_vmap_read,
  input  logic [11:0]                  trim_vmap_word,
  input  logic [1:0]                   drain_vmap_read,
  input  logic [11:0]                  drain_vmap_word,

  // data reads, held-byte compare before drain
  input  logic [1:0]                   drain_data_read,
  input  logic [2*ROW_BITS-1:0]        drain_data_row,

  // row state clears
  input  logic                         drain_clear,
  input  logic                         drain_clear_bank,
  input  logic [ROW_BITS-1:0]          drain_clear_row,
  input  logic                         alloc_valid,
  input  logic [CTX_BITS-1:0]          alloc_ctx,

  // valid maps
  output logic [1:0]                   vmap_wen,
  output logic [11:0]                  vmap_waddr,
  output logic [127:0]                 vmap_wdata,
  output logic [127:0]                 vmap_wmask,
  output logic [1:0]                   vmap_ren,
  output logic [11:0]                  vmap_raddr,
  input  logic [127:0]                 vmap_rdata,

  // window data, one row of four macros for each bank
  output logic [1:0]                   data_wen,
  output logic [2*ROW_BITS-1:0]        data_waddr,
  output logic [BEAT_BITS-1:0]         data_wdata,
  output logic [2*BEAT_BITS-1:0]       data_wmask,
  output logic [1:0]                   data_ren,
  output logic [2*ROW_BITS-1:0]        data_raddr,
  input  logic [2*BEAT_BITS-1:0]       data_rdata,

  // state seen by the trimmer and the drain
  output logic [4*BANK_ROWS-1:0]       row_state,
  output logic [1:0]                   merge_write,
  output logic [2*ROW_BITS-1:0]        merge_row,
  output logic                         merge_busy,
  output logic [CTX_BITS-1:0]          merge_busy_ctx,
  output logic [1:0]                   read_busy,
  output logic                         work_valid,
  output logic [CTX_BITS-1:0]          work_ctx,

  output logic                         ev_conflict
);

  localparam int R = ROWS_PER_CTX;

  // row decoder in two levels
  function automatic logic [BANK_ROWS-1:0] row_hot(input logic enable, input logic [ROW_BITS-1:0] row);
    logic [15:0] high;
    logic [7:0]  low;
    logic [BANK_ROWS-1:0] hot;
    for (int i = 0; i < 16; i++) begin
      high[i] = enable && row[6:3] == 4'(i);
    end
    for (int i = 0; i < 8; i++) begin
      low[i] = row[2:0] == 3'(i);
    end
    for (int r = 0; r < BANK_ROWS; r++) begin
      hot[r] = high[r / 8] && low[r % 8];
    end
    return hot;
  endfunction

  function automatic logic [255:0] byte_bits(input logic [31:0] bytes);
    logic [255:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[8*i +: 8] = {8{bytes[i]}};
    end
    return bits;
  endfunction

  // write stage registers
  logic                   write_valid;
  logic                   write_first;
  logic                   write_last;
  logic [CTX_BITS-1:0]    write_ctx;
  logic [1:0]             write_bank;
  logic [1:0][ROW_BITS-1:0] write_row;
  logic [1:0][31:0] write_mask;
  logic [1:0][31:0] write_below;
  logic [1:0]             write_empty;
  logic [1:0]             forward;
  logic [BEAT_BITS-1:0]   write_data;
  logic [5:0]             write_start;

  // last written valid word of each bank
  logic [1:0]             last_write;
  logic [1:0][ROW_BITS-1:0] last_row;
  logic [1:0][31:0] last_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_bank <= '0;
    end else begin
      write_valid <= merge_load;
      for (int b = 0; b < 2; b++) begin
        write_bank[b] <= merge_load && merge_window && merge_mask[32*b +: 32] != 32'd0;
      end
    end
  end

  // the row compare against the write stage is made here, a cycle early
  always_ff @(posedge core_clk) begin
    write_first <= merge_first;
    write_last <= merge_last;
    write_ctx <= merge_ctx;
    write_data <= merge_data;
    write_start <= merge_start;
    for (int b = 0; b < 2; b++) begin
      write_row[b] <= merge_rows[ROW_BITS*b +: ROW_BITS];
      write_mask[b] <= merge_mask[32*b +: 32];
      write_below[b] <= merge_below[32*b +: 32];
      write_empty[b] <= merge_empty[b];
      forward[b] <= write_bank[b] && write_row[b] == merge_rows[ROW_BITS*b +: ROW_BITS];
    end
  end

  // valid word merge, first copy wins
  logic [31:0] held [2];
  logic [31:0] merged [2];
  logic [31:0] fresh [2];
  logic [31:0] overlap [2];
  logic [1:0]  row_complete;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [31:0] stored;
      stored = write_row[b][0] ? vmap_rdata[64*b + 32 +: 32] : vmap_rdata[64*b +: 32];
      if (forward[b]) begin
        held[b] = last_word[b];
      end else if (write_empty[b]) begin
        held[b] = 32'd0;
      end else begin
        held[b] = stored;
      end
      merged[b] = held[b] | write_mask[b] | write_below[b];
      fresh[b] = write_mask[b] & ~held[b];
      overlap[b] = write_mask[b] & held[b];
      row_complete[b] = &merged[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_write <= '0;
    end else begin
      last_write <= write_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      last_row[b] <= write_row[b];
      last_word[b] <= merged[b];
    end
  end

  // macro writes
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      vmap_wen[b] = write_bank[b];
      vmap_waddr[6*b +: 6] = write_row[b][ROW_BITS-1:1];
      vmap_wdata[64*b +: 64] = {merged[b], merged[b]};
      vmap_wmask[64*b +: 64] = write_row[b][0] ? {32'hffffffff, 32'd0} : {32'd0, 32'hffffffff};
      data_wen[b] = write_bank[b];
      data_waddr[ROW_BITS*b +: ROW_BITS] = write_row[b];
      data_wmask[BEAT_BITS*b +: BEAT_BITS] = byte_bits(fresh[b]);
    end
    data_wdata = write_data;
  end

  // row states, with one decoder for each source
  logic [1:0][BANK_ROWS-1:0][1:0] state;
  logic [BANK_ROWS-1:0] write_hot [2];
  logic [BANK_ROWS-1:0] clear_hot [2];
  logic [CONTEXTS-1:0]  alloc_hot;
  logic [BANK_ROWS-1:0] alloc_rows;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hot[b] = row_hot(write_bank[b], write_row[b]);
      clear_hot[b] = row_hot(drain_clear && drain_clear_bank == b[0], drain_clear_row);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      alloc_hot[c] = alloc_valid && alloc_ctx == CTX_BITS'(c);
    end
    alloc_rows = '0;
    for (int r = 0; r < CONTEXTS * R; r++) begin
      alloc_rows[r] = alloc_hot[r / R];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        if (!core_rst_n) begin
          state[b][r] <= ROW_EMPTY;
        end else if (alloc_rows[r]) begin
          state[b][r] <= ROW_EMPTY;
        end else if (write_hot[b][r]) begin
          state[b][r] <= row_complete[b] ? ROW_COMPLETE : ROW_PARTIAL;
        end else if (clear_hot[b][r]) begin
          state[b][r] <= ROW_EMPTY;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        row_state[2 * (b * BANK_ROWS + r) +: 2] = state[b][r];
      end
    end
  end

  assign merge_write = write_bank;
  assign merge_row = {write_row[1], write_row[0]};
  assign merge_busy = |write_bank;
  assign merge_busy_ctx = write_ctx;
  assign work_valid = |write_bank;
  assign work_ctx = write_ctx;

  // held-byte read stage
  logic                 read_valid;
  logic                 read_first;
  logic                 read_last;
  logic [1:0]           read_bank;
  logic [1:0][ROW_BITS-1:0] read_row;
  logic [1:0][31:0] read_overlap;
  logic [BEAT_BITS-1:0] read_data;
  logic [5:0]           read_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_bank <= '0;
    end else begin
      read_valid <= write_valid;
      for (int b = 0; b < 2; b++) begin
        read_bank[b] <= write_bank[b] && overlap[b] != 32'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_first <= write_first;
    read_last <= write_last;
    read_data <= write_data;
    read_start <= write_start;
    for (int b = 0; b < 2; b++) begin
      read_row[b] <= write_row[b];
      read_overlap[b] <= overlap[b];
    end
  end

  assign read_busy = read_bank;

  // read ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      data_ren[b] = read_bank[b] || drain_data_read[b];
      data_raddr[ROW_BITS*b +: ROW_BITS] = read_bank[b] ? read_row[b] : drain_data_row[ROW_BITS*b +: ROW_BITS];
      vmap_ren[b] = trim_vmap_read[b] || drain_vmap_read[b];
      vmap_raddr[6*b +: 6] = trim_vmap_read[b] ? trim_vmap_word[6*b +: 6] : drain_vmap_word[6*b +: 6];
    end
  end

  // compare stage
  logic                 compare_valid;
  logic                 compare_first;
  logic                 compare_last;
  logic [1:0][31:0] compare_overlap;
  logic [BEAT_BITS-1:0] compare_data;
  logic [5:0]           compare_start;
  logic                 counted;
  logic                 conflict;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    compare_first <= read_first;
    compare_last <= read_last;
    compare_data <= read_data;
    compare_start <= read_start;
    for (int b = 0; b < 2; b++) begin
      compare_overlap[b] <= read_overlap[b];
    end
  end

  // a byte at or above the start offset lies in the first row's bank
  always_comb begin
    logic [31:0] held_differs;
    for (int i = 0; i < 32; i++) begin
      logic       bank;
      logic [7:0] stored;
      logic       overlapped;
      bank = 5'(i) >= compare_start[4:0] ? compare_start[5] : !compare_start[5];
      stored = bank ? data_rdata[BEAT_BITS + 8*i +: 8] : data_rdata[8*i +: 8];
      overlapped = bank ? compare_overlap[1][i] : compare_overlap[0][i];
      held_differs[i] = overlapped && stored != compare_data[8*i +: 8];
    end
    conflict = |held_differs;
  end

  // one count for each segment
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counted <= 1'b0;
      ev_conflict <= 1'b0;
    end else if (compare_valid) begin
      ev_conflict <= conflict && (compare_first || !counted);
      counted <= compare_first ? conflict : (counted || conflict);
    end else begin
      ev_conflict <= 1'b0;
    end
  end

endmodule
